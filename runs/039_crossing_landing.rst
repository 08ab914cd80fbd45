.. ----------------------------------------------------------------------
.. 039_crossing_landing.rst
.. Crossing pairs of the strip landed on the routed wires, runs 151 to 156
.. ----------------------------------------------------------------------

=====================================================================
Runs 151 to 156: the strip's crossing pairs landed on the routed wires
=====================================================================

1 Cause
=======

In run 141 four of the six clock pairs of the strip lay 107.9 to 116.5 ps
apart at SS on the sign-off's extraction, against release 1.3's aim of
95 ps (record 038, section 3). The clock arrivals midway between early and
late, read from the clock insertion report of run 146, show where:

=========================================  ============  ==========  ======
Registers                                  Clock         Mean, ps    Target
=========================================  ============  ==========  ======
fit_engine, behind its gate                clk_quarter   674 to 679  690
packet_port's decoder and registers        clk_quarter   up to 721   690
stream input and output landing taps       clk_quarter   645 to 651  630
moment_capture                             clk_half      709 to 721  705
=========================================  ============  ==========  ======

Every chain and tap group had been built to its target on the placement
estimate, and global route retunes them on the same estimate. The routed
and extracted wires moved them by up to 20 ps either way, and a stage of
the chains is 40 to 49 ps, so fit_engine's gate chain stood between no
stage (675 ps) and one (725 ps). Two crossing registers of the strip may
lie about 37 ps apart in mean arrival (plan, section 7.2), so these errors
alone exceed the aim. The clock ECO swapped only the leaf buffers of single
register pairs and kept a swap only where the largest difference fell; it
took run 141 from 126.5 to 118.4 ps on the flow's extraction.

2 Fix
=====

The final stage of the top now lands every chain and tap group on the
routed, extracted wires before the pair ECO (``flow/nabeul_fem/eco.tcl``).
Upstream items go first, since they carry those hung below them. An item's
own cells, with any buffer that feeds it alone, are swapped one at a time
to another threshold flavour of the same footprint, each time the swap that
lands its measure nearest its target, until it lies within 3 ps. A landing
that takes any worst slack of either corner below 2 ps, or below its value
before where that is lower, is put back. Flavours share their footprint and
pins, so the routing stands.

A cell of the regular flavour can only be made faster (a BUFx4 stage takes
about 41 ps at SS in the regular flavour, 32 in the low and 27 in the
super-low one). The cells of each chain and group are therefore chosen so
that the landing can move it either way where it needs to
(``flow/nabeul_fem/tap_cells.tcl``):

- the chains of the divided clocks, of their gates and of the banks, and
  the divided clocks' area roots, wholly of the low flavour;
- tap groups of regular stages, with the last cell and the stage ahead of
  it in the low flavour;
- the clk_fast chains, the partitions' pin chains and the common trunk
  ahead of the dividers wholly regular.

The pair ECO that follows aims at 85 ps on the flow's extraction, as the
sign-off's extraction read the stream input's pair 8.4 ps higher in run 153.

3 Runs
======

Figures on the flow's extraction are the final stage's; sign-off figures are
those of ``signoff run`` on the level and of ``make reports``. In runs 152
to 155 ``make reports`` read the top on the sign-off's extraction and the
partition on its own final extraction, as the report headers say, since
the working build held no sign-off parasitics of the partition; the
release build (run 159, record 040) reads both on the sign-off's and gives
the same crossing pairs within 0.4 ps.

===  ==================================  =============  ==============  ========================
Run  Cells of chains and groups          Flow, ps       Crossing        Other findings
                                         (landing,      report at SS,
                                         after ECO)     ps
===  ==================================  =============  ==============  ========================
151  regular (run 146's routed top)      112.2, 104.0   not run         fit_engine's gate 20 ps
                                                                        and the banks 10 to
                                                                        16 ps early, and
                                                                        regular cells cannot
                                                                        be slowed
152  all low, area roots low             93.2, 91.6     within 97.3     flat shift hold -0.9 ps
                                                                        at TT, -6.5 ps at FF;
                                                                        277 tap cells; power
                                                                        37.815 mW
153  as 152, pin chains and common       90.4, 88.9     within 97.3     flat input hold -2.7 ps
     trunk regular                                                      at FF; sign-off setup
                                                                        +0.004 ps; power
                                                                        37.874 mW
154  regular stages, low last cells      108.3, 108.3   not run         the clk_quarter trunk,
     everywhere                                                         slowed by its one low
                                                                        cell, took two tap
                                                                        groups on its output
                                                                        net 24 ps late
155  as section 2                        93.3, 86.9     77.2 to 90.4    sign-off PASS; flat
                                                                        timing passes; 117 tap
                                                                        cells; power 37.374 mW
===  ==================================  =============  ==============  ========================

Run 152 showed the cost of low cells beside regular trees. The low flavour
slows less from FF to SS than the regular one (a BUFx4 stage 15.0 against
17.9 ps at FF), so a chain of low cells balanced at SS arrives later at FF
than a regular tree beside it. With the partitions' pin chains low, the
clk_fast pins came 10 ps later against the clk_half pins at FF in shift,
and a read_count to read_data pair inside a partition lost its hold; the
top's own session sees the partitions as views and cannot time it. With
the clk_fast chains low (run 153), the stream input's port registers came
later against the partitions' registers that set the ports' mean arrival,
and cfg_data's hold to the stream input failed flat at FF. Low tap groups
had shorter stages and twice the cells (277 against 138), which took
0.36 mW at the workload. Section 2's sets keep all three away.

Run 154 showed why the divided chains must be low throughout: the strip's
clk_quarter trunk lay 9 ps early with one low cell, and its only slower
swap took it 8.5 ps late together with the two tap groups hung on its
output net, 24 ps late, which their own cells brought back only to 14 ps.

4 Results
=========

The figures of run 155's top against run 141's, with the partition's layout
of run 141 unchanged, are given below. Sign-off figures are from the
``--record`` run 156 on run 155's layout, and the flat and crossing figures
of run 155 read the partition on its own final extraction (section 3).

====================================  ============  ============
Figure                                Run 141       Run 155
====================================  ============  ============
crossing pairs at SS, ps              77.8 - 116.5  77.2 - 90.4
crossing pairs at TT, ps              within 80.4   within 67.1
crossing pairs at FF, ps              within 62.2   within 53.9
clk_quarter skew, ps                  96.2          93.6
top hold buffers                      1,924         1,719
tap cells                             138           117
sign-off setup, top, ps               +13.6         +15.1
sign-off hold, top, ps                +2.9          +3.1
flat setup, worst, ps                 +18.3         +7.4
flat hold, worst, ps                  +3.1          +3.4
block power at the workload, mW       37.514        37.374
====================================  ============  ============

The flat setup's loss lies on the tap_hold output path from
``u_record_scheduler.u_capture.tap_hold``, which now carries a hold
buffer (HB2xp67, 59 ps at SS) from the port paths' hold margin; its output
budget counts from the flat mean arrival. The top's hold buffers stay above
the release's cap of 1,650 (``signoff/pending``).

5 Not checked
=============

The landing measures each chain and group at SS only; TT and FF were read
afterwards in the crossing report, not steered. The flow's extraction still
reads the strip's pairs up to 8.4 ps lower than the sign-off's, and the
cause of that gap was not traced. The landing's order (upstream first)
does not look ahead to the groups hung on a chain's nets; section 2's
cells avoided the case of run 154 rather than solving it.
