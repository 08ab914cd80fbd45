.. ----------------------------------------------------------------------
.. 038_release_1_3.rst
.. Outlines and closure of release 1.3, runs 125 to 150
.. ----------------------------------------------------------------------

=====================================================
Runs 125 to 150: outlines and closure of release 1.3
=====================================================

1 Outlines
==========

With the stitch and margins settled, the partition routed at 3,653 um2 of
cell area, 54.2% of release 1.2's core (run 125). Its core was derived
afresh as a 2:1 rectangle at 58% (``flow/tributary/floorplan.toml``),
which gives a die of 115.02 x 57.51 um, and routed at 58.5% (run 126).

The top's strip had been sized by scaling its netlist area with the top's
whole routed area, which counted the west channel's growth into it. It is
now sized from its own routed cell area with its taps (3,023 um2 in run
128, against 3,177 um2 in release 1.2), and the floorplan check counts taps
and ties as the utilization report does, both within one point of 58%.
The die is 153.09 x 266.76 um. The routed strip came out at 59.2% in run
130 and 58.6% in run 141, as the hold margins changed the repair's cells.

2 Closure
=========

Runs 131 to 141 closed hold at both levels and in the flat check (record
036). Global route twice left one gcell edge over its adjusted capacity at
low usage, the partition's M4 at 37% with a cut of 0.2 and the top's M2 at
6% with cuts of 0.2 and 0.15, so the cuts fell to 0.15 and 0.1 and every
stage still requires no overflow (runs 122, 136 and 137). The partition's
clk_fast insertion at SS rose from 181.5 to 199.2 ps on the flow's
extraction, with one more level at the root of its tree; the top's trunk
reads it from the partition's clock report at every run, so the top
carries the change. No violation was left for an ECO stage: the final
layouts of run 141 pass the sign-off's timing at both levels and the flat
check.

3 Crossing pairs
================

The crossing report on the sign-off's extraction of runs 142 and 143 flags
four of the six clock pairs of the strip at SS, as given below, with every
slack positive and TT and FF within 80.4 ps. Release 1.2 stood at 74.2 to
91.6 ps.

.. code-block:: text

   clk_fast     clk_quarter   151   235.7   24.5   -116.5  difference
   clk_half     clk_quarter   485   505.5   68.7    113.7  difference
   clk_quarter  clk_fast      145   100.1  146.4    107.9  difference
   clk_quarter  clk_half       53  1151.8   51.5   -110.1  difference

The strip's trunks land off their targets after the outlines shrank: at
global route the strip's clk_half trunk stands at 715.5 ps against 705,
its clk_quarter trunk at 708.3 against 690, fit_engine's gate chain at
676.7 against 690 (one more stage is 49 ps later) and the divider copy's
trunk at 234.9 against 250 ps. The clock ECO, which swaps leaf buffers to
faster or slower flavours, took the largest difference on the flow's
extraction from 126.5 to 118.4 ps, against an aim of 89 ps. Two attempts
were made: trunk last cells in the L flavour as well (run 144, stopped at
an M2 overflow), and the same with twelve ECO rounds (run 145, 118.8 to
112.8 ps). Neither reached 100 ps, and the pairs stayed open; records 039 and 040
close them and the top's hold buffer cap (runs 151 to 158).

4 Results
=========

The figures of release 1.3 are given in the following table against
release 1.2's (runs 064 and 105), from run 141's layouts. The sign-off
slacks of each level alone are not in release 1.2's records (\-).

==================================  ==============  ==============
Figure                              Release 1.2     Release 1.3
==================================  ==============  ==============
partition die, um                   119.34 x 59.67  115.02 x 57.51
partition die area, um2             7,121           6,615
top die, um                         158.166 x       153.09 x
                                    275.400         266.76
top die area, um2                   43,559          40,838
partition hold buffers              3,508           277
top hold buffers                    3,308           1,924
partition lockup latches            32              6
top lockup latches                  7               7
partition routed utilization        58.8%           58.5%
top strip routed utilization        55.9%           58.6%
sign-off setup, partition, ps       \-              +115.7
sign-off hold, partition, ps        \-              +12.4
sign-off setup, top, ps             \-              +13.6
sign-off hold, top, ps              \-              +2.9
flat setup, worst, ps               +6.4            +18.3
flat hold, worst, ps                +1.9 (shift,    +3.1 (shift,
                                    FF)             SS)
==================================  ==============  ==============

5 Release runs
==============

``make signoff`` from a clean checkout of commit 4652ddd with ``build/``
empty (run 146) built both levels to GDS in 49 minutes and gave SIGNOFF
PASS at both levels, every recorded figure found again. It ended with
exit 2 on four checks: the crossing report (section 3), the power report,
which could not class the partition's gate balance buffers (mended in
commit e62f2cf), the partition's workload power table, emptied by the
release run started alongside, and the top's scan faults, whose drawing
found no gate run followed by a free-tree register (mended in commit
fb2bf98). The three mended checks pass on the same build (run 149). The
release bars pass at both levels (runs 147 and 148), and the test command
passes on a fresh clone of commit 9e11890 (run 150).

6 Not checked
=============

The top's hold buffer cap of 1,650 is not met (section 4 of record 036),
and four crossing pairs of the strip lie above 100 ps at SS (section 3).
The partition's clock insertion change was carried by the top's own
scripts; the divider copies were not re-derived by hand.
