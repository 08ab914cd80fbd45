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

2 Run 030: make signoff from a clean checkout
=============================================

Commit 931a9fe was cloned afresh, ``build/`` was an empty folder, and ``make
signoff`` built both levels from synthesis to GDS, ran the sign-off command
on each, and then the project's own checks and the hand-off.

.. code-block:: text

   SIGNOFF PASS tributary: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS nabeul_fem: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan_shift nabeul_fem: PASS (40 chains at the top's pins, partition netlists linked in, ...)
   reset_xcheck nabeul_fem netlist: PASS (tap_hold, cfg_ready, rpt_valid at their reset values ...)
   flat timing: PASS, 0 path groups with negative slack
   crossing report: FAIL, 4 flags in 6 modes and corners
   clock insertion: PASS, 0 targets missed
   utilization: PASS, 0 targets missed
   check handoff: nabeul_fem: 6 passed, 0 failed
   make: *** [Makefile:367: signoff] Error 2

Every check passed but the crossing report, which is the open item of
``signoff/pending``, and make ended with exit 2 on it alone. The sign-off
figures equalled the record of run 029. The reports read each level's
sign-off extraction, and so differ by a few ps from those of run 028, which
read the flow's; the figures of this run are the ones quoted in the README.

.. code-block:: text

   func at SS
   launch       capture      endpoints  setup_ps  hold_ps  arrival_diff_ps  flag
   clk_fast     clk_half           165     147.8     47.3            -78.1  ok
   clk_fast     clk_quarter        150     161.4     76.6           -130.3  difference
   clk_half     clk_fast           165     111.9     71.7             78.3  ok
   clk_half     clk_quarter        485     500.0    122.2            119.5  difference
   clk_quarter  clk_fast           146      65.6    157.0            123.8  difference
   clk_quarter  clk_half            52     981.8     95.9           -112.8  difference

3 Run 031: release bars
=======================

``signoff run signoff/NAME.toml --release`` ran on the build of run 030 at
both levels, each into a folder of its own.

.. code-block:: text

   SIGNOFF PASS tributary: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS nabeul_fem: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars judge the sign-off command's own items, and the crossing
report is the project's own check, so its open item does not enter these
verdicts. It stays open, as the README says.
