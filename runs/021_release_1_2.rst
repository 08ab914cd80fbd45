.. ----------------------------------------------------------------------
.. 021_release_1_2.rst
.. Sign-off, release and clean build runs of release 1.2, runs 064 to 072
.. ----------------------------------------------------------------------

=========================================
Runs 064 to 072: sign-off and release 1.2
=========================================

1 Run 064: make signoff from a clean checkout
=============================================

Commit c87b661 was cloned afresh, ``build/`` was an empty folder, and ``make
signoff`` built both levels from synthesis to GDS, ran the sign-off command
on each and then the project's own checks. It ended with exit 2. Every
sign-off check passed at both levels but three: the partition's mutant draw
(25 of 30 caught, 26 needed), the record item at both levels (the figures
had moved and were not yet recorded), and the top's levels item, which
needs the partition's run to pass. Of the project's checks, the gate
activity run still counted the four gates of release 1.1, and the power
grouping could not class the inferred gates; both were mended (commits
d392ddf and f74ebf2) and passed on the same build. Every other project
check passed, every planted fault was refused, and the reports read the
sign-off's extraction of both levels:

.. code-block:: text

   func at SS
   launch       capture      endpoints  setup_ps  hold_ps  arrival_diff_ps  flag
   clk_fast     clk_half           166     198.6     17.4             74.4  ok
   clk_fast     clk_quarter        151     190.1     61.2            -91.6  ok
   clk_half     clk_fast           167     126.5    113.7            -74.2  ok
   clk_half     clk_quarter        485     440.3    119.5             87.1  ok
   clk_quarter  clk_fast           145     112.5    191.3            -77.1  ok
   clk_quarter  clk_half            53    1053.6     78.9            -81.6  ok

   sinks                     count   mean  target       top_mean  partition_mean    min    max  skew  result
   clk_fast                   5368  596.5  565.2-624.8     599.4           596.0  580.3  647.6  67.3  pass
   clk_half                  17113  700.1  674.5-745.5     700.7           700.0  633.0  716.1  83.1  pass
   clk_quarter                1605  682.0  674.5-745.5     682.0               -  602.5  698.1  95.6  pass
   clk_fast port registers     399  593.1  565.2-624.8     593.1           593.1  580.3  600.3  20.0  pass

At TT every pair lies within 63.1 ps and at FF within 48.5 ps. Flat timing:
worst setup +6.4 ps (clk_fast, func, SS), worst hold +1.9 ps (scan_clk,
shift, FF), +9.8 ps in func at FF. The partition fills 58.8% of its core
and the strip 55.9% (target 58 +/- 3); SLVT 1.9% and 6.1% of cells.

2 Power
=======

The power grouping of the sign-off's tables and the idle runs on the same
layouts give the following figures (mW, TT). The workload is the
sign-off's own run; idle is the project's run of the idle case.

=======================  ========  ========  ========  ========
Part                     1.1 work  1.2 work  1.1 idle  1.2 idle
=======================  ========  ========  ========  ========
Partition                   6.125     4.112     2.478     1.259
Top's own logic             5.841     5.549     3.996     3.747
Banks                      15.808    15.808    15.764    15.764
Block                      46.148    37.805    29.670    24.548
=======================  ========  ========  ========  ========

The block meets its target of at most 41.6 mW by 3.8 mW. In idle the
partition's record store keeps 0.46 mW in its read registers and the top's
tap capture 1.17 mW, since it loads the tap bus in every cycle.

3 Runs 065 and 066: figures recorded
====================================

``signoff run signoff/NAME.toml --record`` on the build of run 064, with the
partition's mutant draw listed in ``signoff/pending``:

.. code-block:: text

   SIGNOFF OPEN tributary (not signed off): 26 passed; open: mutants
   SIGNOFF OPEN nabeul_fem (not signed off): 28 passed; open: levels

The top's levels item is open only because the partition's run is. The
figures are in ``runs/signoff.csv``.

4 Run 067: release bars
=======================

``signoff run signoff/NAME.toml --release`` on the same build, where an
open item fails:

.. code-block:: text

   SIGNOFF FAIL tributary (not signed off): 27 passed; failed: mutants
   SIGNOFF FAIL nabeul_fem (not signed off): 29 passed; failed: levels

5 Mutant survivors
==================

The partition's draw leaves 4, 7, 14, 20 and 31 of 30, and 91, 93 and 108
of the 20 in control logic; the top's leaves 8 and 26, and 93 and 94 in
control logic. Four of the partition's five are release 1.1's survivors
under new numbers, since the draw follows each expression's text: 7 inverts
tag_early's bit 4 as 15 did, 20 inverts flags_go[2] as 19 did, 31 stops the
FFT's busy count as 30 did (record 012 traces all three), and 4 inverts bit
3 of the moments' busy count in reset, a part of release 1.1's survivor 4.
The one new survivor of the 30 is 14, which changes a read register of the
reorder store while the FFT's activity enable is low; 93, 94 and 108 hold
such an enable at one. None of these shows at a port. ``make
gate-activity`` refuses 30 and 91 of release 1.1, and so 31 and 91 of
release 1.2 (record 020); 14, 93, 94 and 108 were not run there. The bench
is that of release 1.1 for this release, so the draw stays open.

6 Runs 070 and 071: P = 2 and equivalence
==========================================

``make bench-lanes2`` runs the whole bench at P = 2 on the gated RTL (run
070): every one of the nine runs passes, with record_cycles 32 and
fft_lanes 2.

Each level's placed netlist is equal to its RTL with synthesis's hints and
scan_en at 0 (``make equiv-tributary`` and ``equiv-nabeul_fem``, 14 s and
10 s on commit c87b661's netlists). The proof of the new RTL against
release 1.1's (``make equiv-release``, gates read as enables) is not
decided reliably. It passed once on commit 7bcd6cc, where the record store
was still one array, in 545 s of a 600 s budget (record 020). On the
release RTL it ended without an answer at 600 s and at 1,800 s (267 and 301
compare points left, four threads), and a second run of the 7bcd6cc job
with eight threads ended without an answer at 900 s (132 left). The step
from 7bcd6cc to the release RTL, which changes only how the store words are
held, proves equal in 7 s (run 071, the job of ``make equiv-release`` with
``RELEASE_1_1=7bcd6cc``). For the release RTL the locked bench at both
levels, on the RTL and on the netlists (the sign-off's bench and gatesim
items), and the gate activity runs stand for the proof against release 1.1.
From the release 1.2 sign-off on, the partition's netlists are simulated by
the partition's own testbench (record 027), which replays every run of the
locked bench on the pins of all four copies. Its gatesim items stand for
the proof on the partition's netlists, and the locked bench's on the top's.

7 Run 072: make signoff from a clean checkout at the release commit
===================================================================

Commit c1e1659 (the design of c87b661, the partition's mutant draw listed
as open, the gate activity and power grouping that take the new gates, and
the recorded figures) was cloned afresh into an empty ``build/``. ``make
signoff`` ended with exit 0 after 42 minutes:

.. code-block:: text

   SIGNOFF OPEN tributary (not signed off): 27 passed; open: mutants
   SIGNOFF OPEN nabeul_fem (not signed off): 29 passed; open: levels
   gate_activity: PASS (every gate open in every cycle that loads data and closed in all but 5% of the others, ...)
   flat timing: PASS, 0 path groups with negative slack
   crossing report: PASS, 0 flags in 6 modes and corners
   clock insertion: PASS, 0 targets missed
   utilization: PASS, 0 targets missed
   power_by_part nabeul_fem: PASS (37.805 mW in 19 rows, every instance classed)
   power_by_part nabeul_fem: PASS (24.548 mW in 19 rows, every instance classed)   (idle)
   nabeul_fem: 8 passed, 0 open, 0 failed                      (floorplan and scan rules)

Scan shift, reset, the divider copies, the hand-off and every planted fault
of the project's checks passed as in run 064. The final DEF and SPEF of both
levels are byte for byte those of run 064, so every figure of sections 1
and 2 stands for this build, and the record items pass against the figures
of runs 065 and 066. The GDS files differ in their bytes; that was not
traced.

8 CI
====

``.ci/run`` on a fresh clone of main at commit f7b0ac6, with an empty HOME,
ran ``make ci`` and ended with exit 0 after 602 s. The partition's function
checks end SIGNOFF PARTIAL with the mutant draw open.
