.. ----------------------------------------------------------------------
.. 019_clock_gating.rst
.. Clock gating of release 1.2, runs 055 to 064
.. ----------------------------------------------------------------------

============================================
Runs 055 to 064: clock gating of release 1.2
============================================

1 Power of release 1.1
======================

The block drew 46.15 mW at the workload, TT, in the clean build of release
1.1 (run 045). The power grouping (``make power-report``) splits each
level's sign-off table by unit and class, as given in the following table
(mW). The top's power_mw counts each partition with its own run and each
bank with its Liberty figure plus the 2 mW that the limits state.

============================  ===========  ===========  ======================================================
Part                          Release 1.1  Release 1.2  Change
============================  ===========  ===========  ======================================================
record_buffer                       1.464        0.552  16 word gates on the 1,024 store flops
real_fft                            2.517        2.075  32 gates on the reorder store, one on the rest
moment_accumulator                  0.188        0.164  4 bank gates
partition's own registers           0.303        0.269
partition's inserted cells          1.652        1.052  clock tree 1.247 to 0.620
Partition power_mw                  6.125        4.112
Top's own logic                     5.841        5.549  clock tree 1.833 to 1.643, packet_port 0.518 to 0.453
Banks (Liberty + stated)           15.808       15.808
Block power_mw                     46.148       37.805  target at most 41.6
============================  ===========  ===========  ======================================================

The release 1.2 figures are from the clean build of run 064 (commit
c87b661). Most of the saving is the record store, whose flops took an edge
in every clk_fast cycle and now take one in each record's write cycle, and
the tree below it, which now toggles behind closed gates.

2 Gates
=======

Synthesis runs twice (run 055). The first build, without inferred gates,
names every register that launches or captures a path between two clocks,
every register behind an input or ahead of an output port, and every
register behind a clock gate of the RTL (``scripts/gate_exclusions.tcl``:
281 registers in the partition, 3,097 at the top). The second build turns
the enable of each other bank of eight bits or more into one ICGx1 gate and
leaves those registers on their multiplexers. Without a bit limit per gate
it split every enable into gates of eight flops (488 gates in the
partition); with the trees below the gates left to layout it gives one gate
for each enable. The gates of the final layouts are listed by
``make gated-banks`` and summed in the following table.

=====================================  =====  ===========  =============  ==========
Unit                                   Gates  Clock        Enable clocks  Flops each
=====================================  =====  ===========  =============  ==========
record_buffer word gates (RTL)            16  clk_fast     clk_fast       64
real_fft activity gate                     1  clk_half     clk_half       1,769
real_fft reorder store                    32  clk_half     clk_half       56
moment_accumulator banks                   4  clk_half     clk_half       26 to 66
record_tag with moment flags_go            1  clk_half     clk_half       8
packet_port stream input                   2  clk_fast     clk_fast       32
cross_power unit gate (RTL)                1  clk_half     clk_half       740
fit_engine unit gate (RTL)                 1  clk_quarter  clk_half,      1,366
                                                           clk_quarter
=====================================  =====  ===========  =============  ==========

The record store's gates are written in the RTL and enabled from the
registered write state at the partition's boundary, so each word loads on
the edge that loaded it before (R23). real_fft and moment_accumulator lost
their unit gates: each register there loads under the unit's activity
enable, and synthesis makes that enable, alone or with the bank's load, a
gate on the unit's present root. No register passes two gates.

At the top synthesis takes no enable on the divided clocks: with the
cross_power unit gate folded away as in the partition (a trial, not
committed), its 740 registers got no gate and the build counted none of
them among the candidates. fit_engine's unit gate clocks 1,127 registers
that capture from clk_half, which keep their present leaf. Both units
therefore keep release 1.1's unit gates, and the top gains the two gates of
the stream input. A gate written in the RTL at the top would need a root
and a trunk of its own in the top's tree (seven stages for each stream
input gate), which costs about what a bank of a few hundred flops saves at
clk_half.

3 Layout
========

The gated partition routed at 3,934 um2, 200 um2 below release 1.1 and
outside the floorplan's 58% +/- 3 on the old core, so its core was sized
again from the routed area (runs 056 and 057): 119.34 x 59.67 um, 58.4%.
The top followed: 158.166 x 275.400 um, the strip at 56.1% on a routed area
of 3,550 um2.

The scan stitch made registers behind gates into crossing registers, by the
scan path from a lockup latch while scan_en is free in the flow. The
partition's crossing taps hung them off the gate outputs, which made two
gates' registers 25 ps late (run 056). Registers behind a gate now stay on
their branch.

The word gates add a stage to the partition's clk_fast tree (mean 144 to
180 ps), which the top's trunk takes back. The crossing offsets were set
from the routed arrivals of the gated trees (runs 058 to 060): clk_fast
registers 55 ps after the mean and clk_half ones 66 ps ahead of it. At the
top a crossing target of 665 ps rounded to 670 ps, past the clk_fast window,
and the taps land up to 12 ps past their targets once routed, so the
window ends at 655 ps. The clock ECO now takes the bank pairs, aims at
89 ps on the flow's extraction, and may slow an early leaf where the late
one is at its fastest flavour (runs 062 and 063).

4 Extractions
=============

The ECO judges the pairs on the flow's extraction. The following table
gives the largest difference of each pair at SS on both extractions of the
same layout (run 064), in ps.

=======================  =====  =========  ======
Pair                     Flow   Sign-off   Offset
=======================  =====  =========  ======
clk_fast to clk_half      74.7   74.4       -0.3
clk_fast to clk_quarter   86.7   91.6       +4.9
clk_half to clk_fast      72.0   74.2       +2.2
clk_half to clk_quarter   87.9   87.1       -0.8
clk_quarter to clk_fast   81.4   77.1       -4.3
clk_quarter to clk_half   83.8   81.6       -2.2
=======================  =====  =========  ======

The offset lies within +/- 5 ps on every pair, and the sign-off's
extraction reads more only on two, so the ECO's aim of 89 ps holds every
pair within 95 ps on the sign-off's extraction. At TT the extractions agree
within 3.0 ps, at FF within 2.5 ps.

5 Hold buffers
==============

Chains of hold buffers left by the tree and global route repairs are merged
into one or two larger hold cells where the slack through the chain stands
(record 017). At the top the merge took 909 buffers out at global route,
but the routed stage's repair added hold buffers again, and the final top
holds 3,308 (0.251 mW) against 3,297 in release 1.1. The partition's hold
buffers rose from 1,382 to 3,508 (0.073 mW); their paths were not traced.
Neither was reduced further.

6 Not checked
=============

The trial of a folded cross_power unit gate at the top was synthesized only.
The proof that the new RTL equals release 1.1's and the gate activity runs
of the new gates are given in record 020.
