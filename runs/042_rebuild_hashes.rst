..
   ----------------------------------------------------------------------
   042_rebuild_hashes.rst
   Release 1.3 rebuilt on a new machine, runs 168 and 169
   ----------------------------------------------------------------------

=========================================================
Runs 168 and 169: release 1.3 rebuilt, with file hashes
=========================================================

1 Runs
======

The build cache was empty on this machine. Run 168 is ``make signoff`` from
a clean clone of commit fa23d95 with ``build/`` empty: both levels built to
GDS, SIGNOFF PASS tributary (28 checks, record 15 of 15) and nabeul_fem (30
checks, record 18 of 18), so every recorded figure was found again (top
setup +15.1 ps, hold +2.8 ps, power 37.366 mW; partition 4.032 mW), and
every project check passed, exit 0 in 37 minutes.

Run 169 is ``make signoff`` in the same build on commit 63875fb, which
changes the interface specification's bound on a CONTROL write's effect on
tap_hold (section 4.2) and nothing that a stage reads. No layout stage was
redone: the files below are equal byte for byte after it. SIGNOFF PASS at
both levels with the same checks and record items, every project check
passing, exit 0 in 30 minutes.

2 Hashes
========

The sha256 of the final files of runs 168 and 169, so that a later rebuild
can be compared byte for byte (run 164's were not committed, so this build
could be compared with run 164's only through the sign-off's recorded
figures):

.. code-block:: text

   b8f06155a818fd7d6b631333beb46785f62a628f1ad4e70a4ba9a19a2748b7dd  nabeul_fem/final.def
   570270ae8b7fee4b78f5211ca790bbdf463d4243babab2e227eccd61e16de7de  nabeul_fem/final.gds
   0f02281bce27353091fc294a0285974e974e2ab17c5a986dc133980753f053d4  nabeul_fem/final.spef
   e87371d79436768d0db27dd95a7468c99205dd608a8fe10bd5fa22ddd6c09949  nabeul_fem/final.v
   4b7d88c99654e1f4db2bb60a3ca80398d817fc3d21163edcef5d3da9b57e2235  tributary/final.def
   c65f6723d9985a26805ffd237ba0160f7e846475c91b96761744bb345dc61e94  tributary/final.gds
   884377e03df9039efcf8bda7c6e8841d8dfba3d5636f653d54b51a1cf0349e6f  tributary/final.spef
   bd7c48583e43d66a5ea54c08287d25357eff1167a77c14a98feb0d487a54683e  tributary/final.v

The paths are under ``build/``; ``sha256sum`` wrote these lines.

3 Not done
==========

The release bars (``--release``) were not run again on this build; runs 160
and 161 hold them for release 1.3.
