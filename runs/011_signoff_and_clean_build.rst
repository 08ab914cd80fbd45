.. ----------------------------------------------------------------------
.. 011_signoff_and_clean_build.rst
.. Sign-off of both levels, the clean build and the release runs
.. ----------------------------------------------------------------------

=======================================================
Runs 029 to 031: sign-off, clean build and release 1.0
=======================================================

1 Run 029: sign-off with the record
===================================

``signoff run signoff/NAME.toml --record`` judged the partition of run 020
and then the top of run 028 (commit 697b199), which wrote the figures of the
new outlines to ``runs/signoff.csv`` (commit 931a9fe). An earlier top run on
the same layout, started while the partition's run was still going, failed
levels, since no partition run had yet passed on its GDS, and counted the
partitions' power as nothing (21.07 mW against 45.57 mW); it was run again
after the partition's.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 130 s
   PASS  clocks       13 of 13 items passed, 379 s
   PASS  drc          3 of 3 items passed, 557 s
   PASS  ir           2 of 2 items passed, 654 s
   SIGNOFF PASS tributary: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  slack        42 of 42 items passed, 129 s
   PASS  clocks       16 of 16 items passed, 483 s
   PASS  lvs          7 of 7 items passed, 618 s
   PASS  drc          3 of 3 items passed, 1049 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS nabeul_fem: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - tributary
     - nabeul_fem
   * - Worst setup slack (any mode and corner)
     - 24.8 ps
     - 18.2 ps
   * - Worst hold slack
     - 19.8 ps
     - 10.1 ps
   * - Static IR drop
     - 0.213%
     - 1.46%
   * - Power at TT, workload
     - 6.12 mW
     - 45.57 mW
   * - Largest clock slew at TT
     - 42.1 ps
     - 42.8 ps
   * - Die
     - 7,446.9 um2
     - 44,610.1 um2
