.. ----------------------------------------------------------------------
.. 014_divider_copies.rst
.. The strip's divider copy, runs 032 to 036
.. ----------------------------------------------------------------------

=============================================
Runs 032 to 036: a divider copy for the strip
=============================================

Release 1.0 left four of the six crossing pairs 112.8 to 130.3 ps apart at
SS (run 030), because two registers of a strip pair shared only the 80 ps of
trunk ahead of the single divider beside the clk_fast pin. These runs build
the structure of Nabeul-FEM specification, floorplan and clocks, sections
2.1, 5 and 7: a divider copy at the strip's clock entry for every divided
register of the strip, every crossing kept inside one region, and the
partition's layout and views of release 1.0 unchanged. Each run was judged
at the tree stage or at global route with the crossing report at SS before
any detailed routing. Figures are the largest arrival difference of each
pair at SS as timed, in the order clk_fast to clk_half, clk_fast to
clk_quarter, clk_half to clk_fast, clk_half to clk_quarter, clk_quarter to
clk_fast and clk_quarter to clk_half.

1 The copy at the plan's 375 ps (run 032)
=========================================

The copy's clock pins landed at 365.6 ps, but the stage from them to the
copy's divided roots (flop, the inverter that synthesis adds, buffer, bypass
mux and root buffer) took 172 ps at SS, not the plan's 115 ps. The strip's
divided roots arrived at 538 to 548 ps, the clock-gate trees of cross_power
and fit_engine at 723 to 758 ps with no chain to shorten, and the strip's
clk_half tree at 773 ps once its crossing taps hung on it. Early clk_quarter
taps retuned onto the copy's mux net, which the repair then buffered (a
BUFx5 with ten loads), and fit_engine's gate drove 20 loads at 739 ps of
slew. Stopped at the tree stage.

2 The copy at 300 ps (runs 033 and 034)
=======================================

Run 033 at the tree stage:

.. code-block:: text

   99.8  123.2  93.0  91.8  102.2  109.6 ps    credit 14.8 ps on clk_fast to clk_half

Two causes were read from the paths. The incremental placement after scan
stitching had drawn the handshake carry's registers, and one of
scheduler_transform's samplers, back into the west channel, so they took
the west clk_fast tree (a crossing with a credit of 14.8 ps in the strip).
And crossing taps for strip clk_fast registers started on nets above the
copy's net, which loses the shared trunk. From run 034 the strip's modules
are held in a strip region, the control carry in the south end, registers
that the incremental placement draws out of their region return to it (98
cells), lockup latches of strip chains hang on the strip's trees, and no tap
starts above the copy's net.

.. code-block:: text

   run 034, tree stage:   80.2  119.0  77.2  93.5  95.3  93.8 ps

3 The copy at 285 ps, judged at global route (run 035)
======================================================

The flat reports estimated the top's wires with the platform's wire model,
while the flow estimates them from the extraction rules: one moment register
read 791 ps in the report and 727 ps in the flow. The reports now estimate a
level as its flow does. With both estimates:

.. code-block:: text

   platform model:     87.4  108.1  75.4  122.2  108.0   87.0 ps
   extraction rules:   86.9  116.7  75.5  104.7  116.7  102.5 ps

The report stream's crossing registers (cross_data) lay at 532 ps as timed,
about 70 ps ahead of their 630 ps target: two strip clk_quarter groups had
retuned between zero and one stage and ended on the farther count, 48 ps
early. The retune now keeps the closer of the counts it tried.

4 The copy at 270 ps, routed (run 036)
======================================

The copy moved 15 ps earlier so that the clock-gate trees land in their
windows, and a register within 8 ps of its target (12 before) stays on its
tree. At global route every pair met (74.0 to 97.2 ps). The layout was then
routed and extracted (0 router violations), and ``make reports`` and ``make
signoff`` ran in the session's build at commit 3acb90c.

.. code-block:: text

   func at SS
   launch       capture      endpoints  setup_ps  hold_ps  arrival_diff_ps  flag
   clk_fast     clk_half           166     147.2     85.8            -77.4  ok
   clk_fast     clk_quarter        151     165.6     65.7             86.5  ok
   clk_half     clk_fast           167     104.7     75.5             77.7  ok
   clk_half     clk_quarter        485     500.1     83.2             92.2  ok
   clk_quarter  clk_fast           145      58.9    220.6            -74.9  ok
   clk_quarter  clk_half            53    1024.5     62.2            -86.8  ok
   crossing report: PASS, 0 flags in 6 modes and corners

At TT every pair lies within 62.5 ps and at FF within 47.9 ps. By region of
the two ends at SS, the register endpoints are 826 strip to strip and 259
west to west, none split; the largest difference in the strip is 90.6 ps
(clk_half to clk_quarter, scheduler_transform's closing into the report
stream), and the pair's 92.2 ps lies between the west channel's reset
synchronizers, which share only the trunk ahead of clock_reset's divider.

.. code-block:: text

   sinks                     count   mean  target       top_mean  partition_mean    min    max  skew  result
   clk_fast                   5368  593.9  565.2-624.8     602.7           592.3  586.2  673.0  86.7  pass
   clk_half                  17113  706.4  674.5-745.5     716.6           705.7  639.4  726.1  86.8  pass
   clk_quarter                1605  682.9  674.5-745.5     682.9               -  620.6  690.9  70.3  pass
   clk_fast port registers     397  594.4  565.2-624.8     595.2           590.1  586.6  613.5  26.9  pass

Flat timing across the levels passes in func and shift at SS, TT and FF:
worst setup +41.5 ps (clk_fast, func, SS), worst hold +1.1 ps (scan_clk,
shift, SS) and +8.5 ps in func (clk_fast, FF). The strip holds its own logic
at 59.5% (target 58 +/- 3), the partition 59.2% by the same script. The
measured budget is given in the specification, section 7.2.

5 What changed in the RTL
=========================

``git diff --stat 931a9fe f74c568 -- rtl/`` gives every RTL file that
changed since release 1.0; the partition's and the common files are not
among them, and no other unit of the top changed.

.. code-block:: text

   rtl/top/clock_copy.sv          |  60 +++++++++++++++++++      new: the strip's divider copy
   rtl/top/clock_reset.sv         |  21 ++++++-                  count's next state out; soft transform under half_early
   rtl/top/control_carry.sv       |  28 +++++++++                new: run and soft resets into the strip's clk_fast
   rtl/top/moment_capture.sv      |  45 +++++++++++++++            new: the moments on the strip's clk_half
   rtl/top/nabeul_fem.sv          | 127 +++++++++++++++++++++++++++++++++++------   wiring of the above
   rtl/top/packet_report.sv       |  12 +++-                     reads by entry number (finding F8)
   rtl/top/packet_stream_in.sv    |  12 +++-                     reads by entry number (finding F8)
   rtl/top/packet_stream_out.sv   |  12 +++-                     reads by entry number (finding F8)
   rtl/top/record_scheduler.sv    |  27 +++++++--                the handshake carry
   rtl/top/scheduler_capture.sv   |  23 ++------                full_next out, busy and pointer from the carry
   rtl/top/scheduler_carry.sv     |  44 ++++++++++++++             new: the handshake's crossing in the strip
   rtl/top/scheduler_transform.sv |   5 ++                         moment_load (closing) out
   12 files changed, 370 insertions(+), 46 deletions(-)

6 What was left alone
=====================

- The west region's pairs keep release 1.0's structure and their 77 to 92 ps:
  the partitions' clk_fast to clk_half pairs at 77.4 and 77.7 ps need no
  copy beside the partitions' pins (the plan's fallback), and the reset
  synchronizer pair at 92.2 ps shares only the 104 ps trunk.
- Shift hold at SS is +1.1 ps flat, positive but thin; hold at FF in shift
  is +4.5 ps.
