.. ----------------------------------------------------------------------
.. 016_release_1_1.rst
.. Clean build and release runs of release 1.1, runs 045 and 046
.. ----------------------------------------------------------------------

===============================================
Runs 045 and 046: clean build and release 1.1
===============================================

1 Run 045: make signoff from a clean checkout
=============================================

Commit f74c568 was cloned afresh, ``build/`` was an empty folder, and ``make
signoff`` built both levels from synthesis to GDS, ran the sign-off command
on each, and then the project's own checks and the hand-off. It ended with
exit 0 after 35 minutes. The partition's DEF, SPEF and timing views, and the
top's DEF, netlist and SPEF, are byte for byte those of the session build of
run 044.

.. code-block:: text

   SIGNOFF PASS tributary: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS nabeul_fem: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan_shift nabeul_fem: PASS (40 chains at the top's pins, ..., both dividers held and no divided edge at the mode changes)
   divider_copies nabeul_fem: PASS (4 copy flops equal the balanced count in 575 cycles from X and 4 random seeds, ...)
   gate_activity: PASS (every gate open in every cycle that loads data and closed in all but 5% of the others, in idle, workload, gaps)
   flat timing: PASS, 0 path groups with negative slack
   crossing report: PASS, 0 flags in 6 modes and corners
   clock insertion: PASS, 0 targets missed
   utilization: PASS, 0 targets missed
   nabeul_fem: 8 passed, 0 open, 0 failed                      (floorplan and scan rules)
   check handoff: nabeul_fem: 6 passed, 0 failed

Every planted fault of the project's checks was refused. The reports read
the sign-off's extraction of both levels:

.. code-block:: text

   func at SS
   launch       capture      endpoints  setup_ps  hold_ps  arrival_diff_ps  flag
   clk_fast     clk_half           166     147.8     77.7            -89.6  ok
   clk_fast     clk_quarter        151     244.7     60.3            -88.0  ok
   clk_half     clk_fast           167     114.7     73.0            -75.6  ok
   clk_half     clk_quarter        485     481.5    141.5            -97.5  ok
   clk_quarter  clk_fast           145      28.3    210.9             84.4  ok
   clk_quarter  clk_half            53    1058.3     74.6            -89.7  ok

   sinks                     count   mean  target       top_mean  partition_mean    min    max  skew  result
   clk_fast                   5368  594.9  565.2-624.8     599.9           593.9  587.0  674.5  87.5  pass
   clk_half                  17113  704.2  674.5-745.5     699.2           704.5  639.5  726.7  87.2  pass
   clk_quarter                1605  680.5  674.5-745.5     680.5               -  615.3  705.5  90.2  pass
   clk_fast port registers     397  592.9  565.2-624.8     593.1           591.8  587.5  603.4  15.9  pass

At TT every pair lies within 64.2 ps and at FF within 46.4 ps. Flat timing:
worst setup +23.7 ps (clk_fast, func, SS), worst hold +6.9 ps (clk_fast,
func, FF), shift hold +20.9 ps at SS and +10.4 ps at FF. The strip holds
its logic at 59.8% and the partition at 59.2% (target 58 +/- 3); SLVT 2.9%
and 5.8% of cells.

The top's sign-off figures moved with the divider copy and were recorded
from the same layout with ``--record`` (run 044, commit f74c568); the record
item of run 045 passes against them (18 of 18).

2 Run 046: release bars
=======================

``signoff run signoff/NAME.toml --release`` on the build of run 045:

.. code-block:: text

   SIGNOFF PASS tributary: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS nabeul_fem: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 CI
====

``.ci/run`` on a fresh clone of main at commit be6a5e1, with an empty HOME,
ran ``make ci`` and ended with exit 0 after 889 s.
