.. ----------------------------------------------------------------------
.. 035_gate_chains.rst
.. Scan chains that follow the clock gates, runs 121 to 127
.. ----------------------------------------------------------------------

===============================================================
Runs 121 to 127: scan chains that follow the clock gates
===============================================================

1 Cause
=======

Release 1.2's stitch walked each register's clock through the clock gates
to the clock's root, so every gated register of a clock formed one branch,
ordered by location. The placer puts the same bit of neighbouring words side
by side, so most scan links joined registers of two different gates, which
share their clock only above the gates and get 6 to 10 ps of common-path
credit. The partition carried 3,508 hold buffers, 3,276 of them on scan
links (record 023).

2 Stitch
========

The stitch (``flow/scan_stitch.tcl``) now ends a register's clock walk at
the first clock gate. Each gate's registers form a branch, the registers on
a clock's free tree another, and the registers bound for offset taps keep a
branch of their own for each clock, as before. Branches are grouped by clock
and offset tap. ``flow/scan_order.py`` orders the groups (the tail group
first, then each clock's offset group ahead of the clock's own), tours the
gates of a group by their centroids, orders each gate's registers by the row
serpentine, and cuts the sequence into chains of equal length. A gate that
does not fit the room left in a chain is kept whole: the group's free-tree
registers fill the room, and the gate begins the next chain. A gate larger
than a chain spans chains, one run in each. With a tail group, every chain
begins and ends on two of its free-tree registers, nearest its first and last
members. A lockup latch stands only where the group changes.

The plan's figure of 64 registers for the largest gate holds for the record
store's words. Three gates are larger than a chain: real_fft's gate in the
partition (1,769 registers, on 3 chains), and fit_engine's (878, its other
488 registers on offset taps) and cross_power's (740) at the top, on 3 chains
each.

Run 121 took clk_fast as the partition's tail group, as the floorplan file
had it. The clk_fast free tree holds the tap_data_q port registers of the
west edge, and the placer drew these chain ends towards the scan pins on the
east edge. The sign-off's port skew check then failed at SS (run 123):

.. code-block:: text

   fail port_skew/func/SS/clk_fast: 0.062494 ns (at most 0.044444),
   tap_data_q[7]$_DFF_P_/CLK at 0.2601, mean 0.1976; 7 of 71 port registers over

From run 124 on, the chains begin and end on the clk_half free tree, as the
architecture plan has it: the record inputs and the bin and moment outputs
stand beside the east pins. The partition's scan ports are timed on clk_half
in func mode (``constraints/tributary.func.sdc``), with the same 600 ps
outside share. The top keeps no tail group, since its chains and ports do
not change. Run 124 also showed 57 SE pins over the slew limit at SS: timing
gives scan_en no slew while case analysis holds it, so the partition's
detailed route stage now repairs that tree with the enable freed, as the
top's did (run 125).

3 Results
=========

The chain figures are given in the following table, from the floorplan
check on the placed layouts of runs 126 and 128 (release 1.2 from the
release 1.2 lists).

==============================  ===========  ===========  ===========  ===========
Figure                          Partition    Partition    Top          Top
                                release 1.2  run 126      release 1.2  run 128
==============================  ===========  ===========  ===========  ===========
lockup latches                  32           6            7            7
links between two gates         2,485        47           50           1
bound (gates + chains)          62           62           12           12
gates that fit a chain, split   50           0            2            0
gates larger than a chain       1            1            2            2
chain lengths                   638 to 641   640 to 641   447 to 448   447 to 448
==============================  ===========  ===========  ===========  ===========

The scan shift simulation passes on both levels' placed netlists (every
pattern out after exactly the listed length). ``make check-scan-faults``
refuses ten bad lists drawn from each level's own list, each by the rule it
breaks (a gate split over two chains, two runs of one group in a chain, a
latch missing or extra, latches over the cap, gate links over the bound,
and four more).

4 Not checked
=============

The stitch was not run on a netlist at two FFT lanes. The chain order is
not tuned for wire length beyond the centroid tour, and the lengths of the
scan nets were not compared with release 1.2's.
