.. ----------------------------------------------------------------------
.. 015_strip_closure.rst
.. Regions, shift balance and the clock ECO, runs 039 to 044
.. ----------------------------------------------------------------------

=========================================================
Runs 039 to 044: regions, shift balance and the clock ECO
=========================================================

Run 036 met every crossing pair, but ``make signoff`` in its build failed
two project checks: the floorplan check found 101 of the strip modules'
1,129 registers outside the strip region that held them at placement, and
flat shift hold at SS read -0.02 ps on the sign-off's extraction, on the
tap input tap_yq[36] into u_tap_capture, against a reference register that
the flat session takes from the partitions' clk_half registers 105 ps
earlier. These runs mend both and then close the pairs that moved. Figures
are from ``make reports`` on the routed and extracted top, at SS, in the
order of record 014.

1 Regions (runs 039 and 040)
============================

Returning every stray at any distance (run 039) still left 92 registers of
moment_capture 0.3 to 6.8 um below the region's edge, where the later
placement steps pulled them towards fit_engine. The strip's modules were
then taken off the placement region (they place freely in the strip as in
release 1.0) and returned, after the incremental placement, to the whole
strip, two rows inside (run 040). The floorplan check passes from run 040
on (west channel 555 of 555, south end 1,882 of 1,898 registers inside;
the rule's share).

2 Shift balance (run 040)
=========================

cts_shift balanced each divided bypass branch on the top's own registers
behind it, which left the west clk_half branch balanced on the three
clk_half registers of the west channel and not on the 15,984 registers
behind the partitions' clk_half pins. Each partition clock pin now counts
for its registers, at its arrival plus the partition's insertion from its
clock report. Flat shift hold at SS is +17.3 ps in run 044.

3 The pairs (runs 040 to 043)
=============================

.. code-block:: text

   run 040 (copy at 250 ps):             97.0   99.1   76.5  102.5   91.0   92.2 ps   clk_quarter skew 105.5 ps
   run 041 (every crossing on a tap):     97.4  101.8   76.4  100.5   85.8   82.7 ps   clk_quarter skew 101.3 ps
   run 043 (stage ahead of last sized):   90.0   89.5   76.8  100.1   85.2   89.4 ps   every insertion and skew target met

Run 042 let the crossing registers of the budgeted port paths move within
585 to 615 ps and opened the clk_half window down to 645 ps. Scan chain
ends on fit_engine's registers count as port registers, so fit_engine's
crossing registers were pulled to 615 to 660 ps, 20 groups hung on the first
net below its clock gate, and the gate's tree slowed to a clk_quarter mean
of 1,046 to 1,058 ps. Both changes were taken back in run 043.

The pairs sit within a few ps of the limit because on-chip variation and
slew on the trees below the copy (about 345 ps of clk_fast and 455 ps of
divided tree) take about 63 ps net of the 33 ps credit, so two crossing
registers may differ by about 37 ps at most, while a tap group lands within
half a stage (about 20 ps) of its target.

4 Clock ECO (run 044)
=====================

``flow/nabeul_fem/eco.tcl`` runs on the extracted top in the final stage.
It times every register pair between two clocks at SS, as the crossing
report does but at the top alone, and for each pair above 92 ps swaps the
clock buffer that drives the later register's leaf to the next faster
threshold flavour of the same size, keeping a swap only where the largest
difference falls. Flavours share footprint and pins, so routing and
extraction stand.

.. code-block:: text

   eco: largest crossing difference at SS 99.9 ps before, 91.6 ps after, aim 92.0 ps
   eco: crossing_tap_32_3 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_L
   eco: crossing_tap_33_3 BUFx10_ASAP7_75t_R -> BUFx10_ASAP7_75t_L
   eco: clkbuf_leaf_2_clk_quarter_west_root_net BUFx4_ASAP7_75t_R -> BUFx4_ASAP7_75t_L
   eco: crossing_tap_23_5 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_L
   eco: crossing_tap_31_4 BUFx8_ASAP7_75t_R -> BUFx8_ASAP7_75t_L
   eco: crossing_tap_20_1 BUFx10_ASAP7_75t_R -> BUFx10_ASAP7_75t_L

Flat, with the partitions' netlists and parasitics:

.. code-block:: text

   func at SS
   launch       capture      endpoints  setup_ps  hold_ps  arrival_diff_ps  flag
   clk_fast     clk_half           166     145.0     76.1            -90.0  ok
   clk_fast     clk_quarter        151     250.3     59.4            -89.5  ok
   clk_half     clk_fast           167     109.0     72.4            -76.8  ok
   clk_half     clk_quarter        485     459.8    142.4            -91.6  ok
   clk_quarter  clk_fast           145      31.3    210.5            -85.2  ok
   clk_quarter  clk_half            53    1047.3     67.0            -89.4  ok
   crossing report: PASS, 0 flags in 6 modes and corners

   sinks                     count   mean  target       top_mean  partition_mean    min    max  skew  result
   clk_fast                   5368  592.9  565.2-624.8     601.2           591.3  584.9  675.8  90.8  pass
   clk_half                  17113  701.1  674.5-745.5     700.8           701.1  635.8  720.3  84.6  pass
   clk_quarter                1605  680.2  674.5-745.5     680.2               -  608.5  705.3  96.7  pass
   clk_fast port registers     397  592.7  565.2-624.8     593.4           589.1  585.3  600.0  14.7  pass

Flat timing: worst setup +30.6 ps (clk_fast, func, SS), worst hold +6.4 ps
(clk_fast, func, FF), shift hold +17.3 ps at SS and +10.4 ps at FF. The
strip holds its logic within its utilization target and the floorplan check
passes. The partition's DEF, SPEF and views are byte for byte those of
release 1.0 throughout.

5 Left alone
============

- The margin of the pairs is small (8.4 ps at SS on the flow's extraction,
  2.5 ps on the sign-off's in run 045) and rests partly on the ECO, whose
  aim of 92 ps is judged on the flow's extraction; a placement change moves
  the pairs by about 10 ps. Shallower trees
  below the copy, or a second copy for fit_engine's gated registers, would
  give more.
- clk_quarter skew is 96.7 ps: the early taps for the clk_fast port
  registers' partners (608.5 ps) and fit_engine's gated tree (705.3 ps).
