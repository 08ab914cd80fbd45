.. ----------------------------------------------------------------------
.. 023_partition_hold_buffers.rst
.. Hold buffers of the partition, runs 073 to 076
.. ----------------------------------------------------------------------

==============================================
Runs 073 to 076: hold buffers of the partition
==============================================

1 Hold buffers of release 1.2
=============================

The routed partition of release 1.2 (the layout of run 064) holds 3,508
buffers that hold repair inserted (named ``holdN``), 279.5 um2 of cells,
against 1,382 in release 1.1. The tree stage inserted 3,087 of them (8
during its setup repair and 3,079 in its hold repair, which found 2,992
endpoints under the partition's 20 ps margin), global route 119 and the
repair on extracted wires 302.

``make hold-buffers-tributary`` (run 073) now classes each buffer's path by
the branch of the tree that clocks each end: the free tree, a gate written
in the RTL (the record store's 16 word gates) or a gate that synthesis
inferred (the 38 bank gates of real_fft and moment_accumulator). A link
between two registers of different gates of one kind is written "to
another". The classes are given in the following table.

============================================  =======  ========
Clocks and branches, launch to capture        buffers  area um2
============================================  =======  ========
clk_half alone, inferred gate to another        2,163     176.3
clk_fast alone, RTL gate to another               604      46.1
clk_half alone, within one inferred gate          226      16.5
clk_half alone, free tree to inferred gate        191      16.0
clk_half alone, free tree to free tree            143      10.9
clk_half alone, inferred gate to free tree         92       6.9
clk_fast alone, RTL gate to free tree              27       2.0
clk_fast alone, within one RTL gate                27       2.0
clk_fast alone, free tree to RTL gate              19       1.5
other                                              16       1.3
============================================  =======  ========

Of the 3,508 buffers 3,276 serve a scan link (Q to SI), 225 a functional
register path and 7 an input. Only 7 serve a crossing (clk_fast to
clk_half). By the unit of the gated register, 2,039 launch and 2,040
capture in real_fft's reorder store (32 gates of 56 registers), and 658
launch and 650 capture in the record store's words.

2 Hold paths before the repair
==============================

The flow writes no database between the tree and its repair. Run 074 ran
the tree stage's commands in a scratch session from the placed partition,
saved the database after the tree, the crossing taps and legalization, and
then ran the stage's repair on it. The repair found 2,992 endpoints and
inserted 8 and 3,079 buffers, as the flow had.

``make hold-paths-tributary HOLD_DB=FILE`` (run 075) times such a database
at FF in the functional mode, with the clock wires estimated as the tree
stage estimates them, and reads every path under the margin in full from
the timer's report. 2,994 endpoints lie under 20 ps, 40 under 0 ps, and the
worst at -15.0 ps. The shift mode at FF, timed in a scratch session, gives
3,001 endpoints under 20 ps, of which 2,865 are scan inputs as in the
functional mode.

The 20 worst paths are given in the following table. Arrivals are those of
the clock at FF from the clock port, early at the launching register and
late at the capturing one, and the credit is the reconvergence credit. The
data delay runs from the launch clock pin, clock-to-output included.
Register names are given without the ``$_DFF`` suffixes of synthesis, bank
N is ``clockgate$_N`` and all 20 paths are on clk_half.

=====  =====================================  ============================================  ======  =======  ======  ======  =======  ====
Slack  Launch register                        Capture pin                                   Launch  Capture  Credit  Launch  Capture  Data
ps                                                                                          ps      ps       ps      gate    gate     ps
=====  =====================================  ============================================  ======  =======  ======  ======  =======  ====
-15.0  sample_data[1]                         scan_lockup_5_23/D                             108.8    167.1     0.0  free    free     47.9
-10.1  sample_data[16]                        scan_lockup_7_31/D                             109.1    167.5     0.0  free    free     52.1
 -9.4  sample_data[24]                        scan_lockup_2_11/D                             109.6    167.3     0.0  free    free     52.0
 -7.6  sample_data[4]                         u_real_fft.u_stage0.difference_re[4]/D         109.1    176.9     0.0  free    bank 1   71.8
 -7.1  sample_data[17]                        u_real_fft.u_stage0.difference_re[1]/D         108.9    176.8     0.0  free    bank 1   75.9
 -7.1  sample_data[2]                         u_real_fft.u_stage0.difference_re[2]/D         109.1    176.8     0.0  free    bank 1   72.2
 -6.5  u_record_buffer.read_count[0]          u_record_buffer.read_count[2]/SI               109.3    124.4     0.0  free    free     24.9
 -6.2  u_real_fft.u_split_odd.bin_im[2]       u_moment_accumulator.dc_sum[1]/SI              153.9    190.9     7.2  bank 1  bank 36  38.4
 -5.6  u_moment_accumulator.moment_dc[2]      u_real_fft.u_split_odd.bin_im[1]/SI            152.8    179.1     7.2  free    bank 1   29.6
 -5.6  sample_data[4]                         scan_lockup_6_27/D                             109.1    167.2     0.0  free    free     55.9
 -5.5  u_real_fft.u_split_odd.bin_im[0]       u_moment_accumulator.dc_sum[2]/SI              153.9    190.8     7.2  bank 1  bank 36  38.9
 -3.8  sample_data[10]                        scan_lockup_1_7/D                              109.0    167.4     0.0  free    free     57.4
 -3.1  sample_data[27]                        scan_lockup_4_19/D                             109.0    167.1     0.0  free    free     57.9
 -3.1  u_moment_accumulator.moment_power[13]  u_moment_accumulator.dc_sum[8]/SI              152.3    190.7    21.5  free    bank 36  29.2
 -2.6  bin_data[28]                           u_real_fft.u_split_even.low_re[11]/SI          155.6    179.4     7.2  free    bank 1   29.9
 -2.4  u_moment_accumulator.moment_power[25]  u_moment_accumulator.dc_sum[10]/SI             152.5    190.7    21.5  free    bank 36  29.6
 -2.4  u_real_fft.phase_write[1]              u_real_fft.u_reorder.even_store[1][11][0]/SI   151.9    177.7     7.2  bank 1  bank 23  30.8
 -2.4  u_moment_accumulator.moment_dc[11]     u_moment_accumulator.dc_sum[13]/SI             152.7    190.4    21.5  free    bank 36  29.2
 -2.2  u_moment_accumulator.moment_power[3]   u_moment_accumulator.dc_sum[4]/SI              152.6    190.7    21.5  free    bank 36  29.7
 -2.0  u_moment_accumulator.moment_power[29]  u_moment_accumulator.power_sum[31]/SI          152.5    181.8    13.3  free    bank 37  29.2
=====  =====================================  ============================================  ======  =======  ======  ======  =======  ====

The worst paths are not the bulk. The crossing registers of clk_half sit on
their tap 66 ps ahead of the mean by design, and their paths into the
lockup latches and real_fft's first stage take 10 of the 20. Six more
end in moment_accumulator's dc_sum bank (bank 36), whose registers arrive
at 190.7 ps against 176 to 180 ps for the rest of clk_half, the one gated
branch that the tree left late. Together these are a few tens of
endpoints.

The bulk is the scan links. Every scan link of the partition (5,099
register to SI paths) was timed with ``HOLD_BELOW=400``, and the links are
grouped by the branches of their two registers in the following table,
with medians in ps.

===========================  =====  ========  =====  ======  =======  ====  ======
Scan link                    Links  Under     Slack  Launch  Capture  Skew  Credit
                                    20 ps
===========================  =====  ========  =====  ======  =======  ====  ======
across inferred gates        1,887     1,821   11.3   150.4    175.7  25.3    10.4
across word gates              598       598   10.7    86.9    104.7  17.8     6.3
between free tree and gate     149       112   12.5   152.8    178.6  22.1     7.2
within one inferred gate     1,820       188   24.5   151.7    176.3  24.4    23.9
within one word gate           393        26   21.5    86.9    104.7  17.7    17.4
within the free tree           252       120   21.6   152.6    178.3  25.1    21.5
===========================  =====  ========  =====  ======  =======  ====  ======

Two typical links of the record store show the difference. Word 2's
``data[4]`` to word 0's ``data[4]`` arrive at 86.5 and 104.0 ps, take
37.4 ps of data and 6.3 ps of credit, and leave 10.7 ps. Word 3's
``data[57]`` to its own ``data[41]`` arrive at 86.7 and 104.4 ps, take
36.9 ps of data and 17.6 ps of credit, and leave 21.5 ps.

3 Cause
=======

The gated branches are balanced against the free tree. At FF the median
early arrival is 86.9 ps at the word gates' registers against 86.3 ps on
the free clk_fast tree, and 151.3 ps at the bank gates' registers against
152.8 ps on the free clk_half tree. Neither the gates' own delay nor the
tree builder's balance nor the crossings account for the rise.

The scan chains are stitched by location within each clock, and the
stitch follows a register's clock through its gate to the port, so all
gated registers of a clock form one branch. The placer sets the same bit
of the record store's words, and of the reorder store's addresses, side by
side, so the serpentine order joins registers of two different gates in
nearly every link of both stores. Two such registers share their clock
path only above the gates. The 5% derates on the rest of the path, each
gate and the subtree below it, are then credited back only for the trunk
(6 to 10 ps at FF) instead of down to a shared leaf (17 to 24 ps).
A direct link has about 37 to 39 ps of data, so it keeps about 11 ps after
the 8 ps uncertainty and the hold time, under the 20 ps margin, and the
repair pads it. 2,419 of the 2,485 links between two gates are padded
against 214 of the 2,213 links within one gate, and the 2,163 and 604
buffers of section 1 are theirs. Only 40 endpoints were under 0 ps, so the
margin turns these links into repair work rather than a hold fault.

4 Fix for a later release
=========================

The chains should follow the gates. If the stitch ends a register's clock
walk at a clock gate, each gate's registers form a branch, and if each
gate's registers go whole to one chain, a chain passes from one gate to the
next once, about 70 links for the 54 gates instead of about 2,600. At the
rate of the links within one gate, about 2,200 fewer endpoints would lie
under the margin at the tree stage, which puts the partition near release
1.1's count. A change to the tree alone would not remove it: the part that
two gates' registers do not share is each gate and its subtree, which no
balance can share. Only gates at the leaves (each gate cloned beside a
leaf buffer that neighbouring registers of other gates share) would do
that, at the cost of gates and enable wiring. That was not tried.

Run 076 tried the first half of the fix in a scratch copy of the flow: each
gate a branch of its own, with the stitch otherwise as it stands. The
stitch gives every chain an equal piece of every branch and puts a lockup
latch at each change, so it placed 464 latches. The stages from the
floorplan to the final layout compare with release 1.2 as given in the
following table.

==============================  ===========  =====
Final layout                    Release 1.2  076
==============================  ===========  =====
scan lockup latches                      32    464
hold buffers                          3,508    993
their area, um2                       279.5   73.9
inserted at the tree stage            3,087    549
inserted at global route                119    112
inserted on extracted wires             302    332
design area, um2                      3,964  3,837
setup, func SS, ps                      9.2    4.3
hold, func FF, ps                      20.0   21.2
clk_fast mean at SS, ps               181.5  202.3
clk_half mean at SS, ps               286.9  301.5
clk_fast spread at SS, ps              57.2   80.5
global route overflow                     0     18
router violations                         0      0
==============================  ===========  =====

Of the trial's 993 buffers, 450 serve links within one inferred gate, 213
within one word gate and 212 within the free tree, and 5 serve links
between two gates. The 432 added latches (94.5 um2) hang on the gated
nets, and the clk_fast mean at SS rose by 20.8 ps, which the top's budget
(181.5 ps from the partition's pin) would have to follow, so the trial is
set aside. A stitch with whole gates to a chain needs no such latches
between gates of one clock.

5 Not checked
=============

The layout of release 1.1 was not rebuilt, so its 1,382 buffers were not
classed. The count for a stitch by gate is an estimate from the rates above,
and the stitch with whole gates to a chain was not tried. The trial was not
run through the sign-off command, and the top was not rebuilt on its views.
The worst-path report times the functional mode at FF alone, and power was
not measured.
