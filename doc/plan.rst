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
following table with their clocks. Their planned sizes are given in
section 12.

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
cycles (28.4 ns), which is 35.2 million records a second per tributary. P = 2
is elaborated and simulated once and is not built.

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
edge.

The counter also drives two clk_fast registers. half_phase is high in the
clk_fast cycle that ends on a clk_half rising edge, and quarter_phase in the
cycle that ends on a clk_quarter rising edge. They enable the registers of the
multicycle crossings in section 5. The partitions receive clk_fast, clk_half
and a registered copy of half_phase at their west pins, so all five clk_half
domains share one phase.

2.2 Scan bypass
---------------

Three muxes form the scan bypass. ``u_fast_mux`` selects the root, and
``u_half_mux`` and ``u_quarter_mux`` select each divided branch, taking
scan_clk when scan_mode and scan_en are both 1. While scan_en is high the
counter is held at 3, where both divided clocks are low. The test program
stops scan_clk and clk_fast low while scan_en changes, so no rising edge
appears on a divided branch when the muxes switch, and the first functional
edge after shift makes both divided clocks rise together at a known phase.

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

The divided clocks stop while rst_n is low, so a divided-domain register can
only be reset by edges that come after the counter starts. The synchronizers
therefore release in the order given in the following table, and the clk_fast
logic that loads divided-domain state (busy flags, fit ownership) leaves reset
last.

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
     - half
     - after at least four clk_half edges of the running divider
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
one cycle of the faster clock, which is what the waveforms give. A multicycle
is used only where the ratio implies it, because the launching register loads
only in a phase cycle or the capturing register samples only on the aligned
edge. It has -setup N and -hold N-1 in cycles of clk_fast, a written reason
in the constraints, and a testbench assertion that its enable is aligned.
The crossings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - Launch to capture
     - Path
     - Exception
     - Reason
   * - fast to half
     - record store read register to real_fft, in each partition
     - setup 2, hold 1
     - The read register loads only at the clk_fast edge that coincides with
       a clk_half edge, so its word is stable for two clk_fast cycles before
       real_fft samples it.
   * - fast to half
     - scheduler full flags
     - none
     -
   * - half to fast
     - scheduler busy flags, record store read address
     - none
     -
   * - fast to quarter
     - clk_fast registers of the two stream buffers (configuration word and
       valid, report return flag)
     - setup 4, hold 3
     - They load only on the clk_fast edge that ends the quarter_phase cycle,
       which is a clk_quarter edge, so their value is stable for four
       clk_fast cycles before clk_quarter samples it.
   * - quarter to fast
     - clk_quarter registers of the two stream buffers (configuration pop
       flag, report word and valid)
     - setup 4, hold 3
     - The clk_fast side uses them only through enables that quarter_phase
       qualifies, so it samples them on the edge that ends the quarter_phase
       cycle, four clk_fast cycles after the launch.
   * - quarter to fast
     - run and soft reset bits
     - none
     -
   * - fast to quarter
     - dropped count to STATUS
     - none
     -
   * - quarter to half
     - window parameters to the scheduler and cross_power, fit ownership,
       fit read address and enable to the banks
     - none
     -
   * - half to quarter
     - bank read data, moments, close request and window values to the fit
       engine, window state to STATUS
     - none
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
read register flops of each partition, the scheduler flags and the stream
buffers) are therefore delayed by buffers on their leaf nets after the tree,
to about 650 ps. The divided registers of those crossings are fed from an
early tap of their tree, at about 650 to 670 ps. The nominal difference is
then below 20 ps, and the 5% derate on roughly 250 ps of non-common tree on
each side adds about 25 ps, well inside the 100 ps. These registers are few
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
over 0.58. With the planned 26,000 cells at about 0.122 um\ :sup:`2` a cell,
the scan netlist is about 3,160 um\ :sup:`2`, the core
3,160 x 1.15 / 0.58 = 6,270 um\ :sup:`2`, and the rectangle
112 x 56 um. The size is redone from the first synthesis with the same rule.

Its clock and tap pins (72) are on the west side and its reset, record, bin,
moment and scan pins (159) on the east side, all on M4. The east side then
has a pin every 0.35 um. The partition routes on M1 to M5.

8.2 Top
-------

The four partitions are stacked from north to south as XI, XQ, YI and YQ,
all in the same orientation, with 10 um channels between them (the
specification allows at most 12 um). The stack is 4 x 56 + 3 x 10 = 254 um
tall.

A west channel of 10 um between the die edge and the partitions holds
tap_capture, clock_reset and the clk_fast root. Each tap bus runs straight
from its pins to its partition's west pins, so the 284 ps tap budget is spent
on one short wire.

The top's logic is placed in two regions, planned at 58% utilization of their
own area with the channels left out. The east strip, 28 um wide, holds
cross_power, the scheduler's clk_half side and the banks at the middle of the
stack's height, where the four bin buses (224 bits of bins and 260 bits of
moments) converge. The rest of the strip carries those buses north and south.
The south band holds fit_engine and packet_port, with the stream pins on the
south edge. The region sizes are derived in the following table from the
planned cells at the partition's cell area and growth.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 36

   * - Region
     - Content
     - Cells
     - Area at 58%
   * - east strip
     - cross_power, scheduler clk_half side
     - 6,800
     - 1,650 um\ :sup:`2` of logic, about 16 x 103 um, beside the banks
   * - east strip
     - four banks
     -
     - 4 x 12 x 20 um, stacked on the east edge, about 86 um tall
   * - south band
     - fit_engine, packet_port
     - 8,000
     - 1,940 um\ :sup:`2`, about 14 um tall across the die
   * - west channel
     - tap_capture, clock_reset
     - 1,200
     - about 170 um\ :sup:`2` in a channel of 2,540 um\ :sup:`2`, not counted
       in the 58%

The die is therefore first estimated at 10 + 112 + 28 = 150 um wide. The
stack, the channel above the south band and the band take 254 + 10 + 14 =
278 um, which with the edge margins makes the die about 290 um tall. It is
sized again from the first synthesis.

8.3 Banks
---------

Each bank is about 12 x 20 um and is placed with its long edge facing
cross_power, where its pins are on M4. The four banks sit in one column on
the east edge of the strip, all in the same orientation, with a keep-out halo
around each.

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
counted by a project script on the routed netlist of each level.

11 Scan
=======

Every register is a scan flop except the two counter flops and the flops of
the reset synchronizers. Each partition has eight chains on its own scan
ports, and the top has eight chains of its own on scan_in[7:0] and
scan_out[7:0], which makes 40 chains at the top's pins. A chain holds at most
about 1,000 flops, so a level can hold up to 8,000 scan flops, and a full
shift takes 1,000 scan_clk cycles (4 us).

Flops are swapped to scan flops after the floorplan and chains are stitched
by location after the first global placement, each chain kept on one clock
branch as far as possible. A lockup latch is placed where a chain passes from
one clock branch to another. scan_en is buffered as a tree. A project script
shifts a pattern through every chain in simulation, and a short four-state
simulation checks that no control output is unknown after reset.

12 Sizes
========

The planned cell counts are given in the following table. The synthesized
column is filled from the first synthesis of each level.

.. list-table::
   :header-rows: 1
   :widths: 26 14 18 42

   * - Unit
     - Level
     - Planned cells
     - Synthesized cells
   * - record_buffer
     - tributary
     - 3,000
     - pending first synthesis
   * - moment_accumulator
     - tributary
     - 2,500
     - pending first synthesis
   * - real_fft
     - tributary
     - 20,500
     - pending first synthesis
   * - tributary
     - total
     - 26,000
     - pending first synthesis
   * - tap_capture
     - top
     - 1,000
     - pending first synthesis
   * - record_scheduler
     - top
     - 800
     - pending first synthesis
   * - cross_power
     - top
     - 6,000
     - pending first synthesis
   * - fit_engine
     - top
     - 5,500
     - pending first synthesis
   * - packet_port
     - top
     - 2,500
     - pending first synthesis
   * - clock_reset
     - top
     - 200
     - pending first synthesis
   * - nabeul_fem own logic
     - total
     - 16,000
     - pending first synthesis
   * - block, 4 partitions and top
     - total
     - 120,000 and 4 banks
     - pending first synthesis

The specification's planned sizes for sign-off are 52,000 cells for the
partition and 32,000 for the top's own logic, and a synthesized netlist may
hold at most 1.5 times those. The estimates above are half of them, so the
floorplan, and not the sign-off size, is what the first synthesis can
outgrow. A partition keeps its 2:1 shape as it grows, so its sides grow with
the square root of its area. At the sign-off size of 52,000 cells it would be
about 158 x 79 um, and the stack 347 um tall.
