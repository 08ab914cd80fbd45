..
   ----------------------------------------------------------------------
   integration.rst
   Notes for chip integration and hand-off views
   ----------------------------------------------------------------------

===========================
Nabeul-FEM chip integration
===========================

1 Block
=======

Nabeul-FEM is delivered as one hard block, ``nabeul_fem``, in ASAP7. Four
copies of the hardened partition ``tributary`` (``u_tributary_xi``,
``u_tributary_xq``, ``u_tributary_yi`` and ``u_tributary_yq``) are stacked
from north to south along the west edge, all in R0. The top's own logic sits
in a west channel beside the stack and in an east strip, which also holds
the four 64 x 64 two-port bank SRAMs (``fakeram7_2p_64x64``) in one column.
fit_engine and packet_port are placed at the south end of the strip, next to
the stream pins. The ports and behaviour are specified in Nabeul-FEM ports,
registers and arithmetic, and the floorplan and clocks in Nabeul-FEM
specification, floorplan and clocks.

1.1 Outline
-----------

The outline of the current layout is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size
   * - Die
     - 153.09 x 266.76 um (40,838 um2), with 1.08 um core margins
   * - Partition
     - 115.02 x 57.51 um each (6,615 um2), with channels of 10.03 um
       between them
   * - West channel
     - 10.04 um from the core edge to the partitions
   * - East strip
     - 24.79 um wide, the full core height
   * - Bank
     - 12.0 x 21.6 um each, in R0, with a 1.08 um halo
   * - Signal routing
     - M1 to M7 in the top, M1 to M5 inside the partitions
   * - Supply
     - M8 and M9 over the whole die

1.2 Pins
--------

The signal pins are placed by edge as listed in the following table. Pins on
the west edge are on M4 and pins on the north and south edges on M5. Their
exact positions are those of the LEF view.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - Edge
     - Layer
     - Pins
     - Position
   * - west
     - M4
     - tap_xi[63:0], tap_xq[63:0], tap_yi[63:0], tap_yq[63:0]
     - each bus in order within the span of the partition that it feeds
   * - west
     - M4
     - clk_fast, rst_n, tap_record_start, tap_hold
     - within a 30 um span at the middle of the edge
   * - south
     - M5
     - cfg_valid, cfg_data[31:0], cfg_ready, rpt_valid, rpt_data[31:0],
       rpt_ready
     - within the width of the east strip
   * - north
     - M5
     - scan_clk, scan_en, scan_mode, scan_in[39:0], scan_out[39:0]
     - anywhere along the edge

VDD and VSS are brought out as the straps of section 6.

2 Clocks
========

clk_fast comes from the DSP's clock tree to its pin on the west edge, at
1,125 MHz. The block divides it into clk_half (562.5 MHz) and clk_quarter
(281.25 MHz), so no other functional clock is connected. Every rising edge
of clk_quarter coincides with one of clk_half and one of clk_fast. scan_clk
(250 MHz) is used in shift only (section 5).

Insertion is the mean clock arrival at a domain's registers, measured from
the clk_fast pin at SS. Its targets are 595 ps for clk_fast and 710 ps for
the divided clocks, each within 5%, and skew within each domain is at most
100 ps (Nabeul-FEM specification, floorplan and clocks, section 7.1).

The block's trees are built to a budget of 595 ps on clk_fast, 705 ps on
clk_half and 690 ps on clk_quarter, with the partitions' clock pins fed so
that their registers land on these times with the partition's own insertion
added (Nabeul-FEM specification, floorplan and clocks, section 7.2). Two
dividers count in step: clock_reset's beside the clk_fast pin clocks the
partitions and the west channel, and a copy at the east strip's clock entry,
clocked from the strip's clk_fast trunk at about 250 ps, clocks every divided
register of the strip. Each crossing between clocks lies inside one of these
two regions. clk_half and clk_quarter are each one generated clock, defined
on the buffer after the divider flops of both copies
(``u_clock_reset.u_half_buf.u_cell/Y``, ``u_strip_clocks.u_half_buf.u_cell/Y``
and the quarter ones), so an integrator's constraints that name the divided
clocks must define them on both. Each
register on a path between two clocks sits on a tap at a target that meets
its partners within its domain's skew, and the registers on the budgeted
port paths stay on the balanced leaves. Each bank clock pin is fed through a
chain of its own to the clk_half budget.

The DSP's flops that drive the tap and stream inputs, or capture the tap and
stream outputs, must be clocked at the same time as the block's port
registers. The chip tree therefore balances the neighbour's flop clock to
595 ps after clk_fast reaches the block's pin at SS, and the port budgets of
section 3 count from that time. The Liberty views carry the block's
insertion in their port arcs at each corner.

The following table gives the insertion and skew as built. The figures come
from the clock insertion report of run 159, on the sign-off extraction of
both levels (``make clock-insertion``,
``build/reports/clock_insertion.txt``), func mode at SS, in ps from the
clk_fast pin. Each arrival is taken midway between early and late, and the
four divider flops and the lockup latches are not counted.

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 14 14 14

   * - Registers
     - Target
     - Mean
     - Min
     - Max
     - Skew
   * - clk_fast
     - 595
     - 589.5
     - 579.0
     - 658.0
     - 79.0
   * - clk_half
     - 710
     - 702.0
     - 645.5
     - 723.9
     - 78.4
   * - clk_quarter
     - 710
     - 692.6
     - 624.7
     - 718.4
     - 93.7
   * - clk_fast port registers
     - 595
     - 592.8
     - 589.5
     - 601.6
     - 12.1

The partition's own insertion at SS on the flow's extraction is 199.2 ps on
clk_fast and 284.5 ps on clk_half from its pins (release 1.2: 181.5 and
286.9 ps). The top's trunks read it from the partition's clock report, so
an integrator who feeds the partitions' pins directly must use these
figures. The pin positions are those of the hand-off LEF views of release
1.3 (``make handoff``).

3 Port budgets
==============

Both interfaces are budgeted against the neighbour's flop clock, balanced as
in section 2. What the neighbour must meet is given in the following table,
with the share that the block keeps. The block's share is the period less
the outside budget and the setup uncertainty of 3% of the period.

.. list-table::
   :header-rows: 1
   :widths: 30 10 36 24

   * - Ports
     - Mode
     - Neighbour
     - Block
   * - tap_xi, tap_xq, tap_yi, tap_yq, tap_record_start (in)
     - func
     - clock-to-output and wire to the pin between 40 ps and 578 ps
     - 284 ps from pin to register
   * - tap_hold (out)
     - func
     - wire from the pin and setup within 578 ps, wire less hold at least
       40 ps
     - 284 ps from clock to pin
   * - cfg_valid, cfg_data, rpt_ready (in)
     - func
     - clock-to-output and wire to the pin between 0 and 400 ps
     - 462 ps from pin to register
   * - cfg_ready, rpt_valid, rpt_data (out)
     - func
     - wire from the pin and setup within 400 ps, wire not shorter than the
       hold time
     - 462 ps from clock to pin
   * - scan_in (in), scan_out (out)
     - func
     - 200 ps each way, 40 ps minimum on scan_in
     - 662 ps
   * - every input and output
     - shift
     - 1,600 ps on scan_clk each way, 40 ps minimum on inputs
     - 2,280 ps

Every functional input and output is registered at the pin, so these budgets
do not depend on the block's state. The hold uncertainty is 8 ps. Every input
is assumed to be driven by a BUFx4_ASAP7_75t_R and every output to see
10 fF. rst_n is asynchronous and is bounded by an 800 ps maximum delay from
its pin to the synchronizers, with no hold or removal check. In func,
scan_mode and scan_en must be held at 0.

4 Reset
=======

rst_n is the only reset pin. It is active low, asserted asynchronously, and
may be released at any time, because the block synchronizes the release.
rst_n must be held low for at least 16 clk_fast cycles with clk_fast running.
Within four clk_fast cycles after rst_n falls, tap_hold is 1 and cfg_ready
and rpt_valid are 0, and they stay so while rst_n is low. The divided clocks
stop while rst_n is low and start in a fixed phase after the release.

The release runs through the synchronizers in the order given in the
following table, so that each divided domain is reset by its own clock edges
before the clk_fast logic leaves reset. Edges are counted from the first
clk_fast edge after rst_n rises.

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 30

   * - Step
     - Synchronizer
     - Release
     - After clk_fast edge
   * - 1
     - fast early
     - two clk_fast edges, which starts the divider
     - 2
   * - 2
     - half, two chained
     - four clk_half edges, the first at clk_fast edge 3
     - 9
   * - 3
     - quarter
     - two clk_quarter edges
     - 15
   * - 4
     - fast late
     - two clk_fast edges, releasing the ports and the other clk_fast logic
     - 17

cfg_ready then rises on the next edge, and the configuration word offered in
that cycle is taken. The testbench measures 17 clk_fast cycles from rst_n to
cfg_ready, and the specification bounds it at 128 (Nabeul-FEM ports,
registers and arithmetic, section 13.3). tap_hold stays high until
CONTROL.run is written to 1. The soft resets of CONTROL and what each reset
does at the ports are given in section 13 of the same document. In scan mode
the synchronizers are held released, so rst_n has no effect.

5 Scan
======

The block has 40 scan chains at its pins, eight of the top's own and eight
for each partition, assigned to scan_in and scan_out as in Nabeul-FEM ports,
registers and arithmetic, section 3. Every register is a scan flop except the
two counter flops, the four divider flops (two in each divider copy) and the
flops of the reset synchronizers. Chains are stitched by location after the
first placement, and
a lockup latch (DLLx1_ASAP7_75t_R, open while its clock is low) is placed
wherever a chain passes from one clock branch to another. The partitions'
chains begin and end on clk_half registers.

The chains of release 1.3 are given in the following table, counted from the
chain lists that placement writes for each level (``scan_chains.json``) in
the release build (run 164).

.. list-table::
   :header-rows: 1
   :widths: 22 26 20 16 16

   * - Bits
     - Chains
     - Flops a chain
     - Flops
     - Lockup latches
   * - [7:0]
     - nabeul_fem
     - 447 to 448
     - 3,582
     - 7
   * - [15:8], [23:16], [31:24], [39:32]
     - each tributary
     - 640 to 641
     - 5,123
     - 6
   * - [39:0]
     - block
     - 641 at most
     - 24,074
     - 31

Shift runs on scan_clk at 250 MHz (4,000 ps in the shift constraints), so a
full load of the longest chain takes 641 cycles, 2.56 us. In shift the
bypass muxes put scan_clk on the clk_fast branch and on both divided
branches, and the divider is held. scan_clk reaches the divided branches
through delay chains matched to the clk_fast branch, so the three branches
arrive together, and the lockup latches cover what remains at each change of
branch. The clock gates take scan_en as their test enable.

The mode change must be made with the clocks stopped low, so that no edge
appears on a divided branch when the muxes switch. To enter shift, the tester
stops clk_fast and scan_clk low, sets scan_mode to 1 and then scan_en to 1,
and starts scan_clk. To capture, it stops the clocks low again, clears
scan_en and pulses clk_fast. The first clk_fast edge after scan_en falls
makes both divided clocks rise together, so capture starts from a known
phase. Capture (scan_mode 1, scan_en 0) runs on the functional clocks and is
timed by the func constraints.

6 Power
=======

6.1 Grid
--------

The supply grid of each level is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Level
     - Grid
   * - tributary
     - rails on M1 and M2, vertical M5 straps 0.12 um wide at a 5.4 um
       pitch, which are its supply pins
   * - nabeul_fem
     - rails on M1 and M2 and M5 straps at 5.4 um in its own regions, M5
       straps at 2.7 um over each bank joining its M4 supply pins, and a mesh
       of M8 (horizontal) and M9 (vertical) straps, 1.6 um wide at an
       8.64 um pitch, over the whole die

The M8 straps reach the partitions' and the top's M5 straps through stacked
vias. The M8 and M9 straps are the block's VDD and VSS pins, and the chip
grid connects to the M9 straps.

6.2 Static IR drop
------------------

The specification's limit of 3% per rail is shared between the levels,
because their drops add. The shares are given in the following table for the
0.63 V supply at SS. The block's drop is counted from its M9 pins, so the
chip grid's drop up to those pins is outside it.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Level
     - Share
     - Drop
     - Measured
   * - tributary
     - 1.0%
     - 6.3 mV
     - from the partition's M5 straps to its cells
   * - nabeul_fem
     - 2.0%
     - 12.6 mV
     - from the top's M9 pins to its cells and the partitions' straps
   * - block
     - 3.0%
     - 18.9 mV
     -

The measured drop of each level is the ``ir_drop_pct`` figure of its sign-off
run, given in the status table of Nabeul-FEM, section 1.

6.3 Block power
---------------

The block's power at the typical corner and the signed-off period is given
in the following table for the testbench's workload (a record on every
tributary every 16 clk_half cycles) and its idle case (reset, configuration
and one register read, with no record), on the layouts of run 064 (commit
c87b661, built again in run 105). The workload figures are the sign-off's
own; the idle figures come from the project's own power run of the same
netlists and parasitics on the idle case's activity (``make
power-report``). The partition's workload figure comes from its own
testbench, which replays the XI copy's pins of the top's workload run
(section 11). In the top's run on the same build the partition draws 4.112
mW, 0.1% less, because the replay draws its idle tap words anew and runs
clk_half while both partition resets are low at the start. The top counts
each partition with its own run and each bank with its Liberty figure and
the stated 2 mW (section 6.4).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Part
     - Workload, mW
     - Idle, mW
   * - One partition
     - 4.116
     - 1.259
   * - The top's own logic
     - 5.549
     - 3.747
   * - Four banks
     - 15.808
     - 15.764
   * - Block
     - 37.822
     - 24.548

In idle the record store's read registers, the top's tap capture (which
loads the tap bus every cycle) and the clock trees above the gates still
draw power. The power of each part by unit and class is in
``build/reports/power_LEVEL_signoff.txt`` and ``power_LEVEL_idle.txt``.

6.4 Bank power
--------------

The bank Liberty carries its own clock energy, sized so that one bank on
clk_half draws about 2 mW at TT, and the sign-off limits add a further 2 mW
to each bank. The power and drop analysis of the top counts both, about
4 mW for each bank, so its drop figure is a pessimistic estimate. The bank
power must be counted again with the production SRAM's views.

7 Hand-off views
================

``make handoff`` builds every view from a clean checkout and the installed
tools, reads the constraints back, and gathers the files in
``build/handoff``. The views are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - The merged layout of the top with its partitions and the kit cells.
       The banks have no layout of their own and stand as empty cells, to be
       replaced by the production SRAM.
   * - LEF
     - The abstract of the block, with its signal pins, its obstructions and
       its supply pins on M8 and M9.
   * - Liberty
     - Timing models of the block at SS (0.63 V, 100 C), TT and FF, one file
       and library a corner (``nabeul_fem_ss``, ``nabeul_fem_tt``,
       ``nabeul_fem_ff``).
   * - Netlist
     - The routed Verilog netlist of the top, with the partitions and banks
       as instances and the chains stitched.
   * - SPEF
     - The extracted parasitics of the routed top.
   * - SDC
     - Stand-alone constraints of the func and shift modes for the top and
       for the partition.

The hand-off constraints are written by ``scripts/handoff_sdc.py`` from the
committed constraints, as read on the routed and extracted layout at SS, TT
and FF. They source no other file. Each port delay counts from one register
named by -reference_pin. Of all registers of the clock, it is the one whose
largest offset from the clock's mean arrival over the three corners is
least, each arrival taken midway between early and late. The header lists
that register's arrivals and offset at each corner. The constraints hold no
exception between the clocks, because every crossing is timed as one cycle
of the faster clock. ``scripts/check_handoff.py`` (``make check-handoff``)
reads every file back on the routed netlist and parasitics at each corner,
requires the same slack as the committed constraints within the move of
the reference register, and must refuse a misspelt pin and a dropped clock.

In every file but one the reference register lies within 1.5 ps of its
clock's mean at every corner. The exception is the partition's shift file.
In shift scan_clk enters the partition at both clock ports, so its registers
form two groups, about 1,170 on the clk_fast branch and 3,950 on the
clk_half branch.
The mean falls in the gap between the groups, where no register lies, and
the nearest register is the one below the gap. The offsets of that register
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Partition, shift mode
     - SS
     - TT
     - FF
     - Unit
   * - Mean arrival of scan_clk
     - 255.5
     - 179.5
     - 136.1
     - ps
   * - Reference register offset
     - -15.6
     - -11.7
     - -9.7
     - ps

The shift port delays of the partition therefore count from an edge up to
15.6 ps earlier than the mean. The committed constraints choose at FF a
register on the other side of the gap, 9.0 ps late, so the read-back of
the shift file at FF gives a worst hold slack of 20.2 ps against 0.9 ps.
A user who budgets the shift ports against the mean arrival must add the
offset of the table.

All views come from the same routed, extracted layout. The Liberty files name
their corner, and the constraints name in their header the layout database,
its parasitics and the commit they were read on. Timing and power through
the banks rest on the bank's generated abstract and estimated Liberty, so
every figure that includes a bank path is an estimate. Each Liberty copy in
``build/handoff`` says so in its first line, and such figures must be checked
again with the production SRAM's views.

The partition's own views (``tributary_ss``, ``tributary_tt`` and
``tributary_ff``), which the top's flow reads, are written one corner a
session from the partition's routed, extracted layout. The partition holds
no bank, so its TT and FF views are written with no bank view loaded, and
its SS view likewise.

8 Crossing report
=================

``make crossing-report`` runs ``scripts/crossing_report.py`` on the latest
layout of both levels, with the four partitions' netlists linked into the
top and each level's parasitics, and writes
``build/reports/crossing_report.txt``. Its head names the layouts it read.
It has one section for each mode (func, shift) and corner (SS, TT, FF), and
each func section has one row for each ordered clock pair, with the columns
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Content
   * - launch, capture
     - the launching and capturing clock
   * - endpoints
     - timed endpoints of the pair, counted once for setup and hold together
   * - setup_ps, hold_ps
     - the worst setup and worst hold slack of the pair
   * - arrival_diff_ps
     - the largest clock arrival difference of either sign, launching
       register's latency less capturing register's, as the check times it
   * - flag
     - ok, or what failed: a negative slack, a difference over 100 ps, a
       pair without paths or without a check, a pair with endpoints but no
       measured difference, or endpoints whose two ends lie in two clock
       regions

The arrival difference takes late launch and early capture for setup and the
reverse for hold, with the derates on the paths that are not common and the
reconvergence credit on those that are. Paths from a port or a lockup latch
count for slack but have no launching register edge, so they are left out of
the difference. Below each table the largest difference of each pair is
given with both latencies, the credit and its start and end points, and then
each pair's register endpoints by the regions of their two ends (west:
partitions and west channel; strip), with up to five endpoints named whose
ends lie in two regions. A func section on ideal clocks (a layout without a
clock tree) is flagged as a whole, since it measures no difference. In shift
only scan_clk is timed, so the shift sections state that there is no clock
pair. The last line gives PASS or FAIL and the number of flags, and the
target is met when no pair is flagged in any mode and corner.

9 Known misses
==============

Release 1.3 meets the power target and every target of the specification,
and the sign-off command signs off both levels (runs 142 and 158). What a
user of the block should know at hand-off is listed below, and the current
list is kept in the status table of Nabeul-FEM, section 1.

- The crossing pairs lie 77.2 to 90.5 ps apart at SS on the sign-off's
  extraction, within release 1.3's aim of 95 ps; the largest, between the
  stream input's clk_fast and clk_quarter registers, rests on the clock ECO
  of the top's final stage, and the flow's own extraction reads the strip's
  pairs up to 8.4 ps lower than the sign-off's (record 039). clk_quarter's
  skew is 93.7 ps of the 100 allowed.
- The flat hold margin is thin: +3.2 ps of shift hold at FF, on the
  sign-off's extraction. Flat setup is +7.4 ps at SS, on the tap_hold
  output.
- Timing and power through the banks rest on the generated bank views and
  are estimates (section 6.4).
- Survivor 26 of the top's draw (soft_transform_early stored inverted) is
  not harmless: with the crossing to soft_transform_half in the order that
  hold timing gives it, the mutant holds the partitions' clk_half logic in
  reset, and the bench fails every case (record 018). The bench, the
  sign-off's mutant runs and its gate-level runs simulate in zero-delay
  order, where the two inversions cancel, so no run catches it. A check that
  registers loaded a cycle ahead of a divided edge are stable at that edge
  is listed for a later release.
- The survivors of this release's draws are traced one by one in record
  022: in the partition 4, 7, 20 and 31, and 91, 93 and 108 in control
  logic; in the top 8 and 26, and 93 and 94 in control logic. The
  partition's own testbench catches 14, which the top's could not see
  (record 027). The activity rules catch 4, 31 and 91. 7, 20, 93, 108, 8,
  93 (top) and 94 need inputs that the interface does not allow or change
  no register's value. 26 was replayed (record 018).
- ``make survivor-replay`` runs its four starts and ends with exit 1, as
  record 018 found: survivor 26 changes the top's behaviour in hold-timed
  order (record 028). The replay is not part of ``make signoff``.
- The partition's replay files hold the top's runs with the simulator's
  seed 1. With another seed the records of the reset_fit run come two
  cycles later (record 026). clk_half keeps running in the replay while
  both partition resets are low, where the top's divider is stopped. With
  the idle tap words drawn anew, this is why the partition's power figure
  differs from the top-context one by about 0.1% (record 032).
- A window that goes on across a partition reset is not tested: the
  interface specification requires record_first on the first record after
  a reset, and the window sums are left as they are (design review, F24).
- In idle the top's tap capture loads the tap bus in every cycle
  (1.17 mW). Its word registers were not gated in this release.

10 Activity checks
==================

The enables and clock gates of the interface specification, section 6.6,
are checked by ``make activity-rules``. It runs the testbench's nine runs
with checkers bound to each partition's pins and, in the RTL, to the FFT,
the moments and the record store. The rules that it checks are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Rule
     - Checked
     - Designs
   * - bin cycles, bin order, bin command
     - bin_valid in cycles 47 to 62 of each record taken, bin_index and
       the command in each bin cycle
     - RTL and both levels' netlists
   * - bin bus at rest, bin command at rest
     - bin_index and bin_data only in bin cycles and the cycle after, the
       command only in a record's first bin cycle
     - RTL and both levels' netlists
   * - moments at rest
     - moment_dc and moment_power only in cycle 23 after a window's last
       record_go
     - RTL and both levels' netlists
   * - FFT enable, moment enable
     - open in cycles 2 to 70 and 2 to 33 after record_go and in reset,
       closed otherwise
     - RTL
   * - FFT held registers, moment held registers
     - 421 and 204 register bits unchanged across an edge with the enable
       low
     - RTL
   * - store word gate
     - each of 16 words loads only at its own write, and at each
     - RTL

The sign-off's testbench may not reach inside the design and refuses a
bind. The rules at the partition's ports are therefore instantiated in the
partition's own testbench (section 11), where they take part in the
partition's sign-off runs, and they catch survivor 14 there. The rules
inside the units stay in ``make activity-rules`` alone. The open cycles of the top's gates and of
the record command's gate are not checked by these rules; ``make
gate-activity`` holds every load of a gated register of both levels to its
RTL twin (record 020).

11 Partition testing
====================

Each level is tested by a testbench of its own, as listed in the following
table. The partition's RTL is part of the top's design, so the top's runs
exercise it too, but its netlists are simulated only by its own testbench.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Level
     - Testbench and stimulus
     - Designs simulated
   * - nabeul_fem
     - the locked testbench, nine runs on the block's ports
     - RTL of both levels; the top's synthesized and routed netlists with
       the partition as RTL
   * - tributary
     - ``tb/tributary/tributary_tb.sv``, twelve runs on the partition's pins
     - the partition's RTL, synthesized netlist and routed netlist

The partition's testbench replays on its pins every run of the top's
testbench, for each of the four copies, from one file a run and copy in
``tests/cases/partition/replay``. The files are captured from the top's RTL runs
in the project's simulator with seed 1, not from the sign-off's own runs of
the top, by a monitor bound to every partition's input pins,
which samples the clk_fast pins at the partition's clk_fast edges and the
clk_half pins at its clk_half edges, as the boundary registers do. They hold
record_go with its command, both resets and the tap writes with their data
at the cycles where the top drives them. In every other clk_fast cycle the
testbench drives a fresh idle tap word drawn with ``$urandom``, and it holds
scan_en and scan_in at 0. clk_half keeps running where the top's divider
is stopped, which is only while both partition resets are low. Two more
runs test each reset alone, during a tap write and during a transform, and
a tap_write and a record_go in the first cycle after each reset (interface
specification, section 6.5). They also send record_go inside rst_half_n
resets (in the first, the last and a middle low cycle) and in the cycle
before one falls, apply resets of four cycles of each clock, write a buffer
from the first clk_fast cycle of cycle 18 after its record_go, and join
copies of either clk_half parity. Their command pins carry other values in
every cycle without record_go, and in the replayed runs other than the
workload the testbench draws those pins at random, where the top holds
them. The same two runs go on to the datapath's limits. The first replays
264 records in windows of eight: square waves that take the real and
imaginary part of every bin and every output of the 32-point stage to full
scale with both signs, and eight records that meet exact ties in the
twiddle and split rounding. The second replays one window of 4,095 records,
the longest, which takes moment_dc to bit 25 and moment_power to bit 37.

Expected bin words and moments are written by
``scripts/partition_expect.py`` from the replay files alone, with the
reference model and the latencies of the interface specification, section
14. Each expected file carries a checksum of its replay, which the
testbench compares. The testbench compares bin_valid and the moments in every clk_half
cycle but the first three of each reset, and bin_index, bin_data and the
command bits in each bin cycle, bit for bit. The partition rules of section 6.6 are
instantiated on the partition's port nets. The workload run replays the XI
copy from time 0 for the length of the top's workload run, and gives the
partition's power.

``make partition-replay`` captures the files again before the partition's
sign-off and fails where one differs from the committed copy, and ``make
check-partition-expect`` does the same for the expected files. After a
change of the top or of its testbench, ``make partition-replay-update`` and
``make partition-expect`` rewrite them. ``make
check-partition-bench-faults`` requires the testbench to fail on survivor
14, on 37 planted faults of the RTL (among them narrower moment sums and
FFT stages and ties rounded the other way), on eleven bad replay and
expected files and on four bad settings (a short watchdog, an unknown or
missing test and an unknown rules setting), and to pass a good input. The faults that must show the
testbench's own comparison run with the rules made non-fatal
(``+rules=warn``). ``make check-partition-expect-faults`` requires the
expected-file generator to refuse each stimulus outside the interface with
its message (record 027). ``make activity-rules`` remains the
check of the rules inside the units. It is a project check on the RTL and
the netlists, not part of the sign-off.
