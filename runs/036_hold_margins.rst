.. ----------------------------------------------------------------------
.. 036_hold_margins.rst
.. Hold repair margins from measured drops, runs 122 to 137
.. ----------------------------------------------------------------------

===========================================================
Runs 122 to 137: hold repair margins from measured drops
===========================================================

1 Cause
=======

Release 1.2 repaired hold to one margin at every stage, 20 ps in the
partition and 5 ps at the top, and the layout tool kept slack in hand at
ends that already met the margin. At the top's global route the repair
found one end under the margin and inserted 1,326 buffers. The margins had
no derivation.

2 Measurement
=============

Each repair stage now writes the hold slack of every end in every loaded
scene before and after its repair (``reports/hold_endpoints``), and
``make hold-endpoints-LEVEL`` writes the final layout's on the flow's or
the sign-off's extraction, one corner a session. ``scripts/hold_margins.py``
compares, end by end on one netlist, the slack after a stage's repair with
the next stage's before its repair, and the detailed route's with the
sign-off's. Ends are classed as scan links within one gate, scan links
between gates, functional paths within one clock, crossings and pin paths.

Taken over every end, the worst drops set margins of 19, 19 and 10 ps in
the partition (run 122) and 13, 22 and 14 ps at the top (run 128). The top's
came from ends far above any margin: a shift output fell from 56 to 18 ps,
and a partition pin from 325 to 312 ps. With these margins the top carried
2,745 hold buffers (run 130), 1,116 of them on scan links, whose own drops
stay under 9 ps. A margin only has to cover the drop of an end that a stage
leaves near it, so each margin is the worst drop of an end whose slack
after the stage is under 30 ps. The script prints the least slack that the
ends above 30 ps keep at the next stage, positive at every step measured
(16.6 ps at the least, partition global route, run 126).

3 Pin paths and crossings
=========================

Neither level's sign-off times a partition's pin paths whole, nor the
crossings inside it, whose launch and capture hang on two clock pins that
the top drives. The repair therefore takes them first, each at its own
margin, with the other register paths set aside
(``flow/read_design.tcl``):

- The partition's pin paths keep release 1.2's 20 ps.
- The partition's crossing registers and lockup latches take 40 ps. The
  top brings the partition's clk_half registers to its clk_fast ones, while
  the partition's constraints see both pins at once, so its clk_half
  registers land 85 ps later at SS when it is timed alone. A crossing from
  a clk_half offset tap to a clk_fast one repaired to 20 ps alone fell to
  -17.6 ps in the flat shift check at SS (run 134).
- The top's pin paths, the partitions' and banks' pins included, take
  22 ps at global route and 20 ps at detailed route. In shift the top's
  port budgets count from the scan_clk register nearest the mean, which
  lies in a gap between the branches, so a session with both corners
  loaded times the ports against another register than sign-off: a tap
  input repaired to 11 ps missed by 5.9 ps at SS (run 132). A partition's
  bin output into cross_power lost 17.6 ps from the flow's extraction to
  sign-off's (run 135), while the timer counted the blocks among the
  registers and left such paths out of the pin pass; they are in it from
  run 136.

A pin margin of 39 ps at every stage (run 129) padded the top's tap inputs
past their setup budget (-0.9 ps at SS).

4 Results
=========

The runs are given in the following table. Hold buffers are counted by
``make hold-buffers-LEVEL``, slack by the sign-off's timing group where it
ran (the flow's final report otherwise, marked f), and flat hold by ``make
flat-timing`` on those extractions. Margins are given for the tree, global
route and detailed route, then the pin, block pin and crossing margins.

===  ==========  ==============================  =======  =======  =======  ==========
Run  Level       Margins, ps                     Hold     Setup    Hold     Flat hold
                                                 buffers  ps       ps       ps
===  ==========  ==============================  =======  =======  =======  ==========
122  tributary   20, 20, 20                      650      5.6 f    \-       \-
123  tributary   19, 19, 10                      520      31.4     12.0     \-
126  tributary   19, 19, 10 (new outline)        448      126.2    16.7     \-
131  tributary   7, 14, 3; pins 20               112      120.1    10.4     -16.8
136  tributary   7, 14, 3; pins 20, crossings    277      115.7    12.4     \-
                 40
128  nabeul_fem  5, 5, 5                         965      58.0     -2.7     \-
130  nabeul_fem  13, 22, 14                      2,745    10.9 f   14.6 f   \-
132  nabeul_fem  10, 6, 11; pins 22 at GR        1,215    51.3     -5.9     \-
133  nabeul_fem  as 132, pins 20 at DR           1,270    51.4     5.4      -16.8
139  nabeul_fem  as 133, pins and blocks 30,     2,275    29.6     2.7      3.0
                 crossings 18 at DR
140  nabeul_fem  as 139, pins 28, blocks 20      1,832    13.7     2.7      -0.7
141  nabeul_fem  as 140, blocks 23               1,924    13.6     2.9      3.0
===  ==========  ==============================  =======  =======  =======  ==========

Run 141 is release 1.3's layout, with run 136's partition. The top stays
above its cap of 1,650 hold buffers: 744 of run 139's 2,275 served paths
from a partition's pins and 437 paths from the ports, which the pin
margins pad in both modes and at both corners, while its scan links took
120. The attempts that kept every hold slack positive (runs 139 and 141)
both carry more than 1,650 buffers, so the cap was listed as open. Runs
155 and 157 took the count to 1,719 and then 1,521, under the cap, by
landing the clock chains (record 039) and by taking out the buffers that
the last repair's margins spare (record 040).

5 Not checked
=============

The margins were measured on one layout a level and confirmed on the
final ones (section 15.2 of the plan); they were not measured at TT. The
drop of an end above 30 ps is bounded only by what the runs showed.
