.. ----------------------------------------------------------------------
.. 003_nabeul_fem_route.rst
.. Clock tree, routing and sign-off of the top
.. ----------------------------------------------------------------------

==========================================
Runs 008 to 013: top clock tree and route
==========================================

The top was taken from placement to GDS with ``make final-nabeul_fem`` on
the routed partition's views, and signed off whole with ``signoff run
signoff/nabeul_fem.toml``. The partitions and banks are placed by
``place_macro``, which puts their pins on the routing tracks.

1. Clock tree
=============

The tree builder gives the divider flops an early tap of clk_fast, so
that the divided trees end with the clk_fast registers near 840 ps at SS. The
divider then talks every cycle to registers clocked 740 ps later. The first
tree missed setup by 59 ps from the early reset synchronizer to the divider
and hold by 413 ps from the divider to the phase registers, and hold repair
spent 3,132 buffers without closing.

.. code-block:: text

   u_clock_reset.u_fast_early_sync.stage_2  941.3 clock network delay
   u_clock_reset.divider_half_q             108.3 clock network delay   -59.4 (VIOLATED)

The early synchronizer now joins the divider's leaf, and hold repair pads
the four paths from the divider to the phase registers. Moving the phase
registers as well was tried and left 933 hold misses at their many loads.
Moving the clk_quarter divider flop off the leaf that the tree builder gave
it undid the balance of the clk_quarter tree (600 ps against 880), so it
stays. The bank clock pins are taken off before the tree and joined after it
to the net one buffer ahead of the nearest ungated clk_half leaf, which
gives their 50 ps of hold a head start.

2. Global route
===============

With the east strip only 4.3 um wider than the bank column, every wire
between the stack and the banks crossed a channel of 6.5 um. Repair on the
routed estimates buffered 5,284 long nets, and the incremental update left
28,897 tracks of overflow, a full reroute 12,346. The strip was widened to
24 um beside the banks (die 178.4 x 310.5 um), the repair is now routed
again in whole, and the capacity cut is 0.2 on M2 and none above, which
left no overflow.

3. Sign-off of the first route
==============================

The first whole run passed routing, LVS and functional timing, and failed
the items below, all open against the pending list.

.. code-block:: text

   fail hold/shift/SS: -0.29869 ns, tap_xi[16] to u_tap_capture.port_xi[16]$_DFF_P_/D; 483 of 7309 endpoints miss
   fail port_skew/shift/SS/scan_clk: 0.29458 ns (at most 0.2); 334 of 345 port registers over
   fail drop/VDD: 3.2973 % (at most 2), 23.1 mV at u_bank_1_1.u_macro (170.16, 127.44)
   fail rule/M4.S.2: 206 of 'Min. horizontal spacing between M4 : 40nm' at (164.21, 154.00)
   fail rule/M6.W.2: 219 of 'Max. vertical width of M6 : 640nm' at (141.78, 132.68)

In shift the bypass muxes feed scan_clk straight into the divided trees,
which then miss the root delay and the divider, and their registers ran
430 ps ahead of the clk_fast branch. A second session after the tree, with
the shift constraints loaded, now adds buffers on the scan_clk input of
each divided mux until its branch is within 20 ps of the clk_fast branch
(8 to 11 buffers for clk_half, 15 to 17 for clk_quarter). Functional timing
does not pass through these chains. The top is fed only at its M9 pins on
the north and south edges, so the M8 and M9 pitch went from 21.6 to 8.64 um.
The M6 and M7 pads of the stacks from M5 to M8 were as tall as the 1.6 um M8
straps, and three rows of cuts now keep them under 0.64 um.

The M4.S.2 markers lie at the banks' west edge. The generated bank LEF puts
its M4 supply pin 24 nm east of each signal pin (x from 0.024 to 0.048 um),
and the deck checks wires and black-box pins together, so every routed bank
input shows the LEF's own spacing. The fix belongs in the bank generator.

4. Results
==========

The table gives the figures of each decisive run. Slack is the flow's own
report (setup at SS, the worse hold of SS and FF) or, for sign-off runs,
its own.

=====  ============  ===========  ==========  ========  =====  ==============================
Run    Stage         Setup (ps)   Hold (ps)   Overflow  DRC    Note
=====  ============  ===========  ==========  ========  =====  ==============================
008    clock tree    -59.4        -413.2      n/a       n/a    divider on an early tap
009    global route  -113.4       -15.7       14,347    n/a    4.3 um beside the banks
010    final         +0.5         +8.3        0         0      24 um strip, on-track macros
011    sign-off      +3.8         -298.7      0         425    shift hold, port skew, drop
012    final         +8.3         +10.9       0         0      shift balance, 8.64 um mesh
013    sign-off      +14.3        -152.8      0         206    shift hold, bank pins
=====  ============  ===========  ==========  ========  =====  ==============================

The last run (013) met functional setup and hold at SS, TT and FF, with
14.3 ps of setup at SS, and passed routing, LVS, the clocks check and the
drop (1.45% against 2.0%). It still fails three items. Hold in shift
misses by 152.8 ps on 292 ends, mostly clk_half to clk_quarter: slew repair
after the balance buffered the scan_clk net to the clk_quarter mux again
(about 250 ps), and the gated clk_quarter branch behind the fit engine's
clock gate is shorter than the ungated branch that the balance measures.
The two upper banks' clock pins see 343 ps of slew against 320, on the net
one buffer ahead of their leaf. The M4.S.2 markers remain. The levels
check stays open until the partition's own run passes.

.. code-block:: text

   fail hold/shift/SS: -0.1528 ns, close_threshold[2] to u_fit_engine.threshold_shift[2]; 292 of 7299 endpoints miss
   fail slew/func/SS: u_bank_0_0.u_macro/clk 0.3428 ns (at most 0.32)

At SS the top's own registers see clk_fast at 818 ps, clk_half at 790 ps and
clk_quarter at 794 ps. The tree builder pads clk_fast to meet the divided
branches, which carry the partitions' 280 ps trees behind the divider, so
the insertion targets (595 and 710 ps) are missed by about 220 and 80 ps.

5. Not checked
==============

Flat timing across the levels, the crossing report and the flat insertion
figures are the project's own scripts and were not run here. Bank timing
and power rest on the generated typical-only estimates.
