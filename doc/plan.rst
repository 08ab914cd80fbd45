..
   ----------------------------------------------------------------------
   plan.rst
   Specification with floorplan and clocking
   ----------------------------------------------------------------------

==============================================
Nabeul-FEM specification, floorplan and clocks
==============================================

1 Design
========

Nabeul-FEM is the front-end skew and IQ-imbalance monitor of the 800G
coherent DSP, built in ASAP7 to run at 1.125 GHz. It taps raw samples of the
four ADC tributaries (XI, XQ, YI, YQ), transforms aligned 64-sample records
with a 64-point real FFT, accumulates moments and cross-power spectra over a
window of records, and reports DC, amplitude imbalance, quadrature error and,
on the calibration signal, skew. Ports, registers, packet formats and the
arithmetic are specified in Nabeul-FEM ports, registers and arithmetic.

The block has two levels. The partition ``tributary`` is hardened once and
placed four times as ``u_tributary_xi``, ``u_tributary_xq``,
``u_tributary_yi`` and ``u_tributary_yq``. The top ``nabeul_fem`` holds the
rest, with four 64 x 64 two-port bank SRAMs. The units are listed in the
following table with their clocks. Their sizes are given in section 12.

.. list-table::
   :header-rows: 1
   :widths: 20 11 20 49

   * - Unit
     - Level
     - Clock
     - Function
   * - record_buffer
     - tributary
     - clk_fast, clk_half
     - two 64 x 8-bit record stores and the 32-bit read register
   * - moment_accumulator
     - tributary
     - clk_half
     - per-record sums and window sums
   * - real_fft
     - tributary
     - clk_half
     - 64-point real FFT, 4 samples a cycle, bins 1 to 32
   * - tap_capture
     - top
     - clk_fast
     - input registers of the four tap buses
   * - record_scheduler
     - top
     - clk_fast, clk_half
     - record-start, tap_hold, buffers, pair slots and windows
   * - cross_power
     - top
     - clk_half
     - pair select, complex products, bank read-modify-write
   * - fit_engine
     - top
     - clk_quarter
     - CORDIC, unwrap, weighted line fit, Gram-Schmidt estimates
   * - packet_port
     - top
     - clk_fast, clk_quarter
     - streams, packet decoder, registers, report builder
   * - clock_reset
     - top
     - all
     - divider, scan bypass, reset synchronizers
   * - banks
     - top
     - clk_half
     - four fakeram7_2p_64x64

The FFT parallelism P sets most of the area. It is 4 samples a clk_half
cycle, so one record per tributary is transformed every 64/4 = 16 clk_half
cycles (28.4 ns), which is 35.2 million records a second per tributary. The
P = 2 build is no smaller (section 12), so P stays 4.

2 Clocks
========

The clocks are listed in the following table. Setup uncertainty is 3% of each
period and hold uncertainty is 8 ps on every clock.

.. list-table::
   :header-rows: 1
   :widths: 14 24 13 13 14 22

   * - Clock
     - Source
     - Frequency
     - Period
     - Setup uncertainty
     - Insertion target at SS
   * - clk_fast
     - port, west edge
     - 1,125 MHz
     - 888.9 ps
     - 26.7 ps
     - 595 ps
   * - clk_half
     - divider, divide by 2
     - 562.5 MHz
     - 1,777.8 ps
     - 53.3 ps
     - 710 ps
   * - clk_quarter
     - divider, divide by 4
     - 281.25 MHz
     - 3,555.6 ps
     - 106.7 ps
     - 710 ps
   * - scan_clk
     - port, north edge
     - 250 MHz
     - 4,000 ps
     - 120 ps
     - shift mode only

2.1 Divider
-----------

The slow clocks are divided rather than enabled, because the block's power
budget cannot feed a 1.1 GHz tree to logic that does not need one. In
clock_reset the root mux ``u_fast_mux`` drives clk_fast_root, which clocks the
clk_fast logic and a two-bit counter of plain flops. The counter flops are the
divided clocks themselves. Each leaves through a kit buffer (``u_half_buf``,
``u_quarter_buf``) on whose output the generated clocks clk_half (divide by 2)
and clk_quarter (divide by 4) are defined with master clk_fast. Both rise
together on the count from 3 to 0, and clk_half also rises on the count from 1
to 2, so every clk_quarter edge coincides with a clk_half edge and a clk_fast
edge. The counter is held at 3, where both divided clocks are low, while the
early fast synchronizer holds reset (section 3.2) and while scan_en is high.
The first edge after either makes both divided clocks rise together.

The counter also drives four clk_fast registers, which are listed in the
following table. The early registers serve the crossings of section 5.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Register
     - High in the clk_fast cycle that
   * - half_phase
     - ends on a clk_half rising edge
   * - quarter_phase
     - ends on a clk_quarter rising edge
   * - half_early
     - ends one clk_fast cycle before a clk_half rising edge, so it is the
       inverse of half_phase
   * - quarter_early
     - comes just before a quarter_phase cycle

The partitions receive clk_fast, clk_half and a copy of half_phase delayed by
one clk_fast cycle at their west pins. Their boundary register brings it back
in line with half_phase, so all five clk_half domains share one phase.

2.2 Scan bypass
---------------

Three muxes form the scan bypass. ``u_fast_mux`` selects the root, and
``u_half_mux`` and ``u_quarter_mux`` select each divided branch, taking
scan_clk when scan_mode and scan_en are both 1. The counter is held while
scan_en is high (section 2.1). The test program stops scan_clk and clk_fast
low while scan_en changes, so no rising edge appears on a divided branch when
the muxes switch.

3 Resets
========

3.1 Scheme
----------

rst_n is the only reset port. It is active low and asserted asynchronously.
clock_reset holds the reset synchronizers, which are two-flop wrappers with
asynchronous clear, held released in scan mode. Every other register takes a
synchronous reset from a registered, active-low domain reset named
rst_<path>_<domain>_n, because the kit's scan flops have no asynchronous
reset. The domain resets are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Reset
     - Sources
     - Logic
   * - rst_port_fast_n, rst_port_quarter_n
     - rst_n
     - stream registers, stream crossing buffers, packet decoder, registers,
       dropped count
   * - rst_capture_fast_n
     - rst_n, capture soft reset
     - tap_capture control, scheduler clk_fast side
   * - rst_transform_fast_n, rst_transform_half_n
     - rst_n, transform soft reset
     - partitions, cross_power, scheduler clk_half side
   * - rst_fit_quarter_n
     - rst_n, fit soft reset
     - fit_engine, and the report builder between packets

A soft reset is a bit of the CONTROL register on clk_quarter, re-registered in
each target domain and combined there with the synchronized rst_n. It never
reaches the counter, the synchronizers, the stream registers, the stream
crossing buffers, or the packet decoder and its registers, so the clocks and
the configuration path keep running through it. What each reset does at the
ports is specified in Nabeul-FEM ports, registers and arithmetic, section 13.

3.2 Release order
-----------------

The divided clocks stay low until the early fast synchronizer releases the
counter, so a divided-domain register can only be reset by edges that come
after the counter starts. The synchronizers therefore release in the order
given in the following table, and the clk_fast logic that loads
divided-domain state (busy flags, fit ownership) leaves reset last.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Step
     - Synchronizer
     - Release
   * - 1
     - fast early
     - two clk_fast edges after rst_n rises, starting the counter and the
       phase registers
   * - 2
     - half, two chained synchronizers
     - four clk_half edges after the counter starts
   * - 3
     - quarter
     - two clk_quarter edges after the half release
   * - 4
     - fast late
     - two clk_fast edges after the quarter release, releasing every other
       clk_fast register
   * - 5
     - domain resets
     - one or two edges later in each domain, as registered path resets

Every synchronous-reset register of the divided domains thus sees at least
two active edges in reset before any clk_fast register loads from it. The
whole sequence takes about 25 clk_fast cycles, and the specification bounds it
at 128.

4 Modes
=======

The two signed-off modes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk_fast from its port, clk_half and clk_quarter from the divider
   * - shift
     - 1
     - 1
     - scan_clk on all three branches, divider held

Scan capture (scan_mode 1, scan_en 0) runs on the functional clocks with the
synchronizers held released, and is timed by the func constraints.

5 Crossings
===========

The three functional clocks come from one source and are timed together, with
no clock groups and no false paths between them. Every crossing is timed as
one cycle of the faster clock, as the waveforms give it, and the constraints
hold no exception for any of them.

Zero-delay simulation, at RTL and at gate level alike, samples a clk_fast
register that changes on an edge shared with clk_half or clk_quarter at its
new value. Silicon, with the clocks balanced by the tree and timed by STA,
samples its old value. Every clk_fast register that divided logic reads is
therefore loaded one clk_fast cycle before the divided edge, under half_early
or quarter_early (section 2.1), and holds across that edge, so both see the
same word. An assertion on each of these registers checks that it is stable
across the divided edge. A divided register read by clk_fast logic needs
nothing, because the clk_fast register samples its old value in both.

The record store's read register is loaded while the partition's registered
half_phase is low, which is one clk_fast cycle before the clk_half edge.
real_fft samples it one clk_fast cycle after the load, so this crossing is a
single clk_fast cycle too. The crossings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - Launch to capture
     - Path
     - Launching register loads
     - Assertion
   * - fast to half
     - record store read register to real_fft, in each partition
     - while registered half_phase is low
     - read_data_stable
   * - fast to half
     - scheduler's copy of the buffer full flags
     - under half_early
     - full_copy_early
   * - half to fast
     - scheduler busy flags and read pointer, record store read address
     - on any clk_half edge
     -
   * - fast to quarter
     - configuration stream crossing registers (word, valid and credits)
     - under quarter_early
     - launch_early
   * - fast to quarter
     - report stream return count
     - under quarter_early
     - returned_early
   * - fast to quarter
     - dropped count sample to STATUS
     - under quarter_early
     - sample_early
   * - quarter to fast
     - report stream crossing registers (word and valid), configuration pop
       flag, run and soft reset bits
     - on any clk_quarter edge
     -
   * - quarter to half
     - window parameters to the scheduler and cross_power, fit ownership,
       fit read address and enable to the banks
     - on any clk_quarter edge
     -
   * - half to quarter
     - bank read data, moments, close request and window values to the fit
       engine, window state to STATUS
     - on any clk_half edge
     -

A project script reports, for each mode and corner, the worst setup slack,
the worst hold slack and the largest clock arrival difference between
launching and capturing registers of each clock pair, from the flat netlist
with each level's parasitics. The arrival difference is taken as timed, so it
includes the derates on the paths that are not common. Every pair needs both
slacks non-negative and the difference within 100 ps.

6 Port budgets
==============

6.1 Top
-------

The port budgets count from the mean clock arrival at the port registers, and
the neighbour's flop clock is balanced to the insertion target. What is left
for the path inside the block is the period less the outside budget and the
setup uncertainty, as derived in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 12 14 12 38

   * - Ports
     - Mode
     - Outside, max
     - Outside, min
     - Inside the block
   * - tap, west
     - func
     - 578 ps (65%)
     - 40 ps
     - 888.9 - 578 - 26.7 = 284 ps
   * - cfg and rpt, south
     - func
     - 400 ps (45%)
     - 0 ps
     - 888.9 - 400 - 26.7 = 462 ps
   * - scan_in, scan_out, north
     - func
     - 200 ps
     - 40 ps in, 0 ps out
     - 888.9 - 200 - 26.7 = 662 ps
   * - every input and output
     - shift
     - 1,600 ps (40%)
     - 40 ps in, 0 ps out
     - 4,000 - 1,600 - 120 = 2,280 ps

The 284 ps on the tap must cover the pin-to-register wire, the register's
setup and its clock arrival above the mean, so every tap register sits
beside its pin in the west channel and its clock is within a few picoseconds
of the mean. On hold, the tap inputs give 40 - 8 = 32 ps of margin before the
wire delay, and the stream inputs give none, so the stream input registers
may need a hold buffer when their clock arrives late. The chains stay
connected in func, so the scan pins are timed on clk_fast there with a small
outside share. The scan budgets are the project's own, as the
specification's limits set none. rst_n reaches only the clear pins of the
reset synchronizers and is bounded by an 800 ps maximum delay.

The constraints of both levels drive every input, clocks included, from a
BUFx4_ASAP7_75t_R cell and load every output with 10 fF. The views of the
partition are written without the driving cell, so that the top's own drivers
are not counted twice.

6.2 Partition
-------------

Every partition pin has a register on both sides, so each budget below is
the top's register and wire on the outside and one boundary register on the
inside. The partition's budgets are given in the following table, and flat
timing checks the real paths.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 12 32

   * - Ports
     - Clock
     - Outside, max
     - Outside, min
     - Inside the partition
   * - tap_*, half_phase
     - clk_fast
     - 400 ps (45%)
     - 40 ps
     - 888.9 - 400 - 26.7 = 462 ps
   * - record_*, rst_half_n
     - clk_half
     - 1,000 ps (56%)
     - 40 ps
     - 1,777.8 - 1,000 - 53.3 = 724 ps
   * - bin_*, moment_*
     - clk_half
     - 1,000 ps (56%)
     - 0 ps
     - 724 ps
   * - rst_fast_n
     - clk_fast
     - 600 ps (67%)
     - 40 ps
     - 888.9 - 600 - 26.7 = 262 ps
   * - scan_in, scan_out in func
     - clk_fast
     - 600 ps (67%)
     - 40 ps in, 0 ps out
     - 262 ps

The tap group is launched within about 20 um of the west pins, so about
120 ps of its 400 ps is used. The record, bin and moment groups run up to
about 150 um along the stack to the east strip, about 300 ps with buffers at
SS. rst_fast_n and the chain pins come round the partition from the west
channel and the north edge, which is why they take the larger outside share.

7 Insertion and skew
====================

7.1 Targets
-----------

Insertion is the mean clock arrival at a domain's registers, measured from
the clk_fast port at SS. It must lie within 5% of its target, which is 565
to 625 ps for clk_fast and 674.5 to 745.5 ps for the divided clocks. The
port registers' mean arrival is held to the same window around 595 ps. Skew
within a domain is at most 100 ps, and so is the clock arrival difference at
every crossing register pair. A project script measures all of these flat,
across the levels.

7.2 Tree
--------

The clk_fast root is at the centre of the west edge. A trunk in the west
channel feeds the tap registers and the partitions' clock pins, and a branch
runs to the packet port in the south band. The tree reaches 595 ps with about
400 ps of delay ahead of the branch point, so the padding costs one buffer
chain. The counter is clocked from the end of that padding, so the common
path of every crossing covers it and reconvergence pessimism removal takes
its on-chip variation out. The partition trees are built at the partition
level and their insertion is carried in their timing views. The bank clock
pins hang on the clk_half tree.

7.3 Crossing registers
----------------------

The divider adds about 115 ps (clock-to-output, buffer and mux), which is the
difference between the two targets and already more than the 100 ps allowed at
a crossing. The few clk_fast registers of fast-to-divided crossings (the 32
read register flops of each partition, the scheduler's full copy, the stream
crossing registers and the dropped count sample) are therefore delayed by
buffers on their leaf nets after the tree, to about 650 ps. The divided
registers of those crossings are fed from an early tap of their tree, at about
650 to 670 ps. The nominal difference is then below 20 ps, and the 5% derate
on roughly 250 ps of non-common tree on each side adds about 25 ps, well
inside the 100 ps. These registers are few
against about 1,100 clk_fast registers in each partition, so the domain means
move by a few picoseconds only. Their hold and setup against ordinary clk_fast
registers are repaired in the normal way.

7.4 Shift
---------

In shift, scan_clk reaches the clk_fast branch through the padding but the
divided muxes directly. The scan_clk inputs of ``u_half_mux`` and
``u_quarter_mux`` are therefore fed through a delay matched to the padding,
so the three branches arrive within 100 ps of each other. Lockup latches
cover what remains where a chain changes branch.

7.5 Clock gates
---------------

Clock gates, behind the clock_gate wrapper, stop real_fft,
moment_accumulator, cross_power and fit_engine when they are idle. Their test
enable is scan_en.

8 Floorplan
===========

8.1 Partition
-------------

The partition is a 2:1 rectangle lying wide, at 58% utilization. Its core
area is the scan netlist's cell area times 1.15 for tree and repair growth,
over 0.58. Sized by this rule from the first synthesis (23,227 cells,
section 12), the outline is 126.90 x 63.45 um, and placement fills 52.1% of
it before the tree and repair.

Its clock and tap pins (72) are on the west side and its reset, record, bin,
moment and scan pins (159) on the east side, all on M4. The east side then
has a pin every 0.40 um. The partition routes on M1 to M5.

8.2 Top
-------

The four partitions are stacked from north to south as XI, XQ, YI and YQ,
all in the same orientation, with 9.99 um channels between them (the
specification allows at most 12 um). The stack is
4 x 63.45 + 3 x 9.99 = 283.77 um tall.

A west channel of 10 um between the die edge and the partitions holds
tap_capture, clock_reset and the clk_fast root. Each tap bus runs straight
from its pins to its partition's west pins, so the 284 ps tap budget is spent
on one short wire.

The top's logic is placed in two regions, planned at 58% utilization of their
own area with the channels left out. The east strip holds cross_power, the
scheduler's clk_half side and the banks at the middle of the stack's height,
where the four bin buses (224 bits of bins and 260 bits of moments) converge.
The rest of the strip carries those buses north and south. The south band
holds fit_engine and packet_port, with the stream pins on the south edge. The
regions as placed are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Region
     - Content
     - Size
   * - east strip
     - cross_power, scheduler clk_half side, four banks
     - 18.52 x 288.36 um, its width a bank, the bank's halos and 4.32 um of
       logic
   * - south band
     - fit_engine, packet_port
     - 156.55 x 21.06 um, across the core
   * - west channel
     - tap_capture, clock_reset, scheduler clk_fast side
     - 10.04 um from the core edge to the partitions, not counted in the
       58%

The die is 10.04 + 126.90 + 1.08 + 18.52 = 156.55 um wide in the core and
158.71 um with its edge margins of 1.08 um. The south band (21.06 um), a
1.08 um halo, the stack and 4.59 um at the north edge make 310.50 um of core
height, and the die is 312.66 um tall.

The top's own logic fills 38.9% of the east strip and south band, against the
58% planned. The strip's width is set by the bank column and its height by
the partition stack, and the south band is already at its least height, so
no change of this outline reaches 58% (finding I2 of Nabeul-FEM design
review).

The routed top differs from this first outline in one place. With the strip
only 4.3 um wider than the bank column, every wire between the stack and the
banks crossed a 6.5 um channel, and global routing overflowed after repair.
The strip beside the banks was widened to 24 um, which gives a die of
178.36 x 310.23 um and leaves the top's own logic at 26.2% of its regions.

8.3 Banks
---------

Each bank is 12 x 21.6 um in its generated abstract and is placed with its
long edge facing cross_power, where its pins are on M4. The four banks sit in
one column on the east edge of the strip, all in the same orientation, with a
keep-out halo around each.

8.4 Pins and layers
-------------------

The top's pin sides are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Side
     - Pins
     - Layer
   * - west
     - clk_fast and rst_n at the centre, tap_record_start and tap_hold near
       them, each tap bus within the span of its partition
     - M4
   * - south
     - cfg_valid, cfg_data, cfg_ready, rpt_valid, rpt_data, rpt_ready
     - M5
   * - north
     - scan_clk, scan_en, scan_mode, scan_in, scan_out
     - M5

The top routes signals on M1 to M7, over the partitions on M6 and M7, and
carries its supply on M8 and M9.

9 Power grid
============

Standard-cell rows get rails on M1 at both levels. The partition carries
vertical straps on M5. The top carries the same rails and M5 straps in its own
regions, and a mesh of M8 (horizontal) and M9 (vertical) straps over the
whole die, which reaches the partitions' and its own M5 straps through via
stacks. The banks take their supply from the straps above them.

The specification's static IR-drop limit of 3% per rail is shared between the
levels, since their drops add. The shares are given in the following table
for the 0.63 V supply at SS.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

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
   * - total
     - 3.0%
     - 18.9 mV
     -

Each bank counts 2 mW, which is 3.2 mA at 0.63 V and 12.7 mA for the four.
The strap pitch is set by the grid script to meet these shares.

10 Cell mix
===========

SLVT cells make up at most 32% of the cells of each level and of the whole
block. They are used where the clk_fast paths need them, and the share is
counted by a project script on the routed netlist of each level. After
placement it is 1.6% in the partition and 5.5% in the top.

11 Scan
=======

Every register is a scan flop except the two counter flops and the flops of
the reset synchronizers. Each partition has eight chains on its own scan
ports, and the top has eight chains of its own on scan_in[7:0] and
scan_out[7:0], which makes 40 chains at the top's pins. A chain holds at most
about 1,000 flops, so a level can hold up to 8,000 scan flops, and a full
shift takes 1,000 scan_clk cycles (4 us). The partition has 5,122 scan flops,
about 640 a chain, and the synthesized top 3,321, about 415 a chain.

Flops are swapped to scan flops after the floorplan and chains are stitched
by location after the first global placement, each chain kept on one clock
branch as far as possible. A lockup latch is placed where a chain passes from
one clock branch to another. scan_en is buffered as a tree. A project script
shifts a pattern through every chain in simulation, and a short four-state
simulation checks that no control output is unknown after reset.

12 Sizes
========

The cell counts are given in the following table, planned and as built. The
partition's figures are synthesized at P = 4, and its units come from a
synthesis that keeps the hierarchy, which gives 24,235 cells for the
partition against 23,227 flat. The top's figures are placed cells, rounded
for the units. Both are recorded in Run 001 and 002: first placement.

.. list-table::
   :header-rows: 1
   :widths: 26 14 18 42

   * - Unit
     - Level
     - Planned cells
     - Cells as built
   * - record_buffer
     - tributary
     - 3,000
     - 3,766 synthesized
   * - moment_accumulator
     - tributary
     - 2,500
     - 1,590 synthesized
   * - real_fft
     - tributary
     - 20,500
     - 18,498 synthesized
   * - tributary
     - total
     - 26,000
     - 23,227 synthesized, 5,122 of them registers
   * - tap_capture
     - top
     - 1,000
     - about 1,030 placed
   * - record_scheduler
     - top
     - 800
     - about 560 placed
   * - cross_power
     - top
     - 6,000
     - about 6,500 placed
   * - fit_engine
     - top
     - 5,500
     - about 8,800 placed
   * - packet_port
     - top
     - 2,500
     - about 2,150 placed
   * - clock_reset
     - top
     - 200
     - about 70 placed
   * - nabeul_fem own logic
     - total
     - 16,000
     - 20,044 placed
   * - block, 4 partitions and top
     - total
     - 120,000 and 4 banks
     - 4 x 24,407 + 20,044 = 117,672 placed, and 4 banks

The P = 2 build synthesized to 23,308 cells. It keeps the P = 4 butterfly and
twiddle datapath and serializes only the split stage's output, so it is no
smaller than P = 4. A single-path P = 2 structure was not built, and P stays
4, which meets the throughput goal with the shortest record interval.

The specification's planned sizes for sign-off are 52,000 cells for the
partition and 32,000 for the top's own logic, and a synthesized netlist may
hold at most 1.5 times those. The partition came to 23,227 cells and the
top's own logic to 20,044, under half and under two thirds of those, so the
floorplan, and not the sign-off size, is what a change of the design can
outgrow. A partition keeps its 2:1 shape as it grows, so its sides grow with
the square root of its area. At the sign-off size of 52,000 cells it would be
about 190 x 95 um, and the stack 410 um tall.

13 RTL freeze
=============

The RTL is frozen at commit 23e6192. From there on an RTL change needs a
reason from a report, a review or a failing test, and coverage runs with the
function checks of every landing.

The outlines that 58% partition utilization gives at the freeze follow from
sections 8.1 and 8.2. The partition's core is its scan netlist's cell area
times 1.15 over 0.58, in a 2:1 rectangle, which gives a die of
126.90 x 63.45 um (core 124.74 x 61.29 um, with 1.08 um edge margins). The
top's die was first 158.71 x 312.66 um, set by the partition stack, the
west channel, the bank column and the south band, and is 178.36 x 310.23 um
as routed, with the strip beside the banks widened to route (section 8.2).
