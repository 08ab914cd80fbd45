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

Two dividers count in step. The one in clock_reset stands beside the
clk_fast pin and clocks the partitions and the divided registers of the west
channel (the clk_half reset synchronizers, the clk_quarter reset
synchronizer, the transform and fit soft reset registers). A copy,
``u_strip_clocks`` (clock_copy), stands at the east strip's clock entry and
clocks every divided register of the strip: scheduler_transform,
cross_power, the banks, the moment registers, fit_engine and packet_port.
The copy's flops load the balanced count's next state, cleared by the early
fast synchronizer and held under scan_en like the divider's own flops, so
both copies count in step from the first edge after reset or shift. These
single-cycle clk_fast paths into ``u_clock_reset.divider_*`` and
``u_strip_clocks.divider_*`` are timed with no exception. The copy's outputs
drive clocks only and are left out of the skew by name, like the divider.
clk_half and clk_quarter are each one generated clock, defined on the buffer
of both copies, so a path in one divided clock between the partitions and
the strip is timed at that clock's period.

An assertion in the top (strip_copy_matches_count) compares the copy with
the divider in RTL simulation, where it cannot fail. The gate-level run of
the divider copies (``make divider-copies``) runs the placed netlist from X
and from four random start states through reset, a shift entry and exit,
and checks both copies against the balanced count after every clk_fast edge;
a copy flop fed from its own output and one that misses the clear and the
hold each fail it.

2.2 Scan bypass
---------------

Five muxes form the scan bypass. ``u_fast_mux`` selects the root, and
``u_half_mux`` and ``u_quarter_mux`` of each divider copy select each divided
branch, taking scan_clk when scan_mode and scan_en are both 1. The counter is held while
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
single clk_fast cycle too.

Every crossing lies inside one region, between registers that take their
clocks from that region's divider copy and clk_fast tree: the partitions and
the west channel on clock_reset's divider, the strip on its copy. A signal
that another region needs travels in one clock before or after its crossing:

- The moments of the four partitions (260 bits) are taken into the strip's
  clk_half registers of moment_capture, a same-clock path from the
  partitions' pins, while the window closes (moment_load, which is
  scheduler_transform's closing). Their last load is at the clk_half edge
  that raises close_req, so fit_engine still takes the closed window's sums,
  and the crossing to clk_quarter lies in the strip. An assertion
  (moments_settled_at_close) checks that the partitions' moments have not
  changed for two cycles at that edge.
- The buffer handshake between scheduler_capture (west channel, clk_fast)
  and scheduler_transform (strip, clk_half) crosses in the strip
  (scheduler_carry): full_next travels east in clk_fast and is loaded under
  half_early into the copy that the clk_half side reads, and buffer_busy and
  read_pointer are sampled into the strip's clk_fast and travel west. The
  handshake is by level, so the extra cycles only delay a buffer's release.
- run and the capture and transform soft resets leave packet_registers on
  clk_quarter and are taken into the strip's clk_fast (control_carry) before
  they travel west. The west clk_half soft reset register loads from a
  clk_fast copy under half_early, and the fit soft reset stays in
  clk_quarter, so the west channel's crossings are its own.

The crossings are listed in the following table.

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
     - scheduler's copy of the buffer full flags, in the strip
       (scheduler_carry)
     - under half_early
     - full_copy_early
   * - fast to half
     - transform soft reset, in the west channel (clock_reset)
     - under half_early
     -
   * - half to fast
     - scheduler busy flags and read pointer into the strip's clk_fast,
       record store read address in each partition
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
       flag, run and the capture and transform soft reset bits into the
       strip's clk_fast (control_carry)
     - on any clk_quarter edge
     -
   * - half to quarter, west channel
     - clk_half reset synchronizer into the clk_quarter one
     - on any clk_half edge
     -
   * - quarter to fast, west channel
     - clk_quarter reset synchronizer into the late clk_fast one
     - on any clk_quarter edge
     -
   * - quarter to half
     - window parameters to the scheduler and cross_power, fit ownership,
       fit read address and enable to the banks
     - on any clk_quarter edge
     -
   * - half to quarter
     - bank read data, the moment registers of the strip, close request and
       window values to the fit engine, window state to STATUS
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

7.2 Budget
----------

Each level's insertion is written as a budget in its clock tree settings,
from stage delays measured on the placed trees at SS, and the trees are
built to it. The partition's own insertion from its clock pins is 181.5 ps
on clk_fast and 286.9 ps on clk_half (run 064), and the top takes it from the
partition's clock report. The record store's word gates (section 7.5) put a
gate on the clk_fast leaves of 1,024 of the partition's 1,127 clk_fast
registers, which lengthens that insertion from 144.0 ps in release 1.1. The
top has two regions, each with its own divider (section 2.1). The top's
budget is given in the following table, as mean arrival at SS from the
clk_fast pin, with the arrival that the tree stage of run 064 built.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Point
     - Budget
     - Run 064
     - Built from
   * - common trunk ahead of both dividers
     - about 100 ps
     - 104.0 ps
     - two stages after the clk_fast mux
   * - west: clock_reset's divider flops
     - on the trunk
     - on the trunk
     - the common trunk's last net
   * - west: partitions' clk_fast pins
     - 595 - 181.5 = 413.5 ps
     - 422.1 ps
     - a chain into a two-level spine in the west channel
   * - west: partitions' clk_half pins
     - 705 - 287 = 418 ps
     - 424.6 ps
     - divider, clock mux and a two-level spine
   * - west: clk_fast, clk_half and clk_quarter registers of the west
       channel
     - 595, 705 and 690 ps
     - 594.9, 688.6 and 682.1 ps
     - a tree each, behind a chain
   * - strip: clock entry
     - about 190 ps
     - 205.8 ps
     - an entry buffer at the clock point and a root buffer at the strip's
       west edge, across the channel between the middle partitions
   * - strip: the divider copy's flops
     - 250 ps
     - 240.2 ps
     - the strip's root, with no chain stage; the point that the strip's
       clk_fast tree also leaves from
   * - strip: clk_fast registers
     - 595 ps
     - 595.8 ps
     - a chain from the copy's net and the tree
   * - strip: packet_port's two stream input gates
     - 595 ps
     - 590.1 and 594.7 ps
     - a root and a chain each, and a tree below each gate
   * - strip: the copy's divided roots
     - 250 + 172 ps
     - 423.6 and 429.8 ps
     - copy flop, inverter, buffer, bypass mux and root buffer
   * - strip: clk_half registers and banks
     - 705 ps
     - 699.2 ps; the gate 714.6 ps; banks 678.7 to 724.9 ps
     - the ungated tree behind a chain, cross_power's clock gate on a root of
       its own, each bank on a chain of its own
   * - strip: clk_quarter registers
     - 690 ps
     - 695.0 ps; the gate 710.4 ps
     - the ungated tree and fit_engine's clock gate, each on a root of its
       own

A chain stage (BUFx4) gives about 40 ps and the last cell about 45 ps, so a
chain of n stages adds about 40n + 45 ps; in the low flavour, which the
divided clocks' chains take at the top (section 7.3), about 32 and 36 ps. A clock gate (ICGx1) takes 29 to
39 ps at SS from its clock pin to its gated clock with the tree below it
(54 gates of the partition, run 064). In the partition each gate stands in
the balanced tree in place of a leaf-level buffer, and the tree builder
balances through it. At the top each gate has a root and a chain of its
own, built to its clock's budget as above. The routed arrivals, flat across
both levels, are given in the clock insertion report (Nabeul-FEM, section 1). clock_reset's muxes, divider and
buffers stay beside the clk_fast pin after placement, where the partitions'
pins are fed, and the copy's cells at the strip's clock entry. The tree
builder builds only below the roots by area, because from a single root in
the west channel it stacked five levels on one spot before reaching the
strip. Estimates follow the extraction rules, with which the global-route
estimate came within 5 ps of the routed clocks. The chains are retuned once
all are built and legalized, and again at global route, to within half a
stage, and their last cell is sized for the rest.

The copy's place on the strip's trunk follows from the measured stages. The
divider stage from the copy's clock pins to its divided roots takes 172 ps
at SS (the plan's first estimate was 115 ps), and the strip's clk_half tree
with its crossing taps 190 to 235 ps below its root, so the copy can stand
no later than about 705 - 172 - 235 = 300 ps. It stands at 250 ps, so that
the trees behind the clock gates of cross_power and fit_engine, which have
no chain to shorten, also land in their windows (runs 032 to 044, records 014
and 015). A strip register pair then shares the trunk down to 249 ps, and the
part that is not common is about 346 ps on the clk_fast side and 455 ps on
the divided side, against about 515 and 630 ps behind the single divider of
release 1.0. The derates and slew on those take about 63 ps at SS, of which
the reconvergence credit returns 32.5 ps, so two crossing registers may lie
about 37 ps apart in mean arrival at most.

7.3 Crossing registers
----------------------

The 5% early and late derates and the slew on the part of two trees that two
crossing registers do not share set how far apart two registers with equal
mean arrival lie as timed at SS. In the strip this is about 63 ps, less a
reconvergence credit of about 33 ps for the trunk down to the copy; in the
west region, where the two share only the trunk ahead of the divider, it is
about 75 ps less a credit of about 14 ps. Crossing registers must therefore
meet their partners closely. Every register on a path between two clocks,
launching or capturing, is given a target midway between its earliest and
latest partner, within its clock's window (clk_fast 565 to 655 ps, clk_half
660 to 725 ps, clk_quarter 630 to 710 ps), so that each domain keeps its skew
under 100 ps. The clk_fast window ends 10 ps short of what the skew allows,
because taps land up to 12 ps past their targets once routed. The registers of the budgeted port paths, the banks and the
partitions (at their clock pin plus their own insertion) are held. Sixty
rounds settle chains of crossings, such as a clk_quarter register between a
clk_fast port register and a clk_half launcher. The registers are grouped by
clock, tree and target, 24 at most, and each group is fed from the tree net
near it that comes closest to its target, through stage buffers; no group in
the strip starts above the copy's net, so that it keeps the trunk in common
with its partners. A register within 8 ps of its target stays on its tree.
Where a group's target lies between two stage counts, the retune keeps the
closer one, and the stage ahead of its last cell is sized for the rest.

A tap group lands within about half a stage of its target on the
placement estimate, and the routed wires move chains and groups by up to
20 ps more, against the 37 ps that a strip pair may take. The final stage
of the top therefore first lands every chain and tap group on the routed,
extracted wires: upstream ones first, each of its own cells (and a buffer
that feeds it alone) is swapped to another threshold flavour of the same
footprint, one at a time, until its measure lies within 3 ps of its target,
and a landing that takes a worst slack below 2 ps is put back. Regular
cells can only be made faster, so the divided clocks' chains (their gates'
and the banks' too) and their area roots are built of the low flavour, the
middle one, and tap groups take low cells for their last cell and the stage
ahead of it; the clk_fast chains, the partitions' pin chains and the common
trunk stay regular, since low cells balanced at SS arrive later at FF than
the regular trees beside them (``flow/nabeul_fem/tap_cells.tcl``, record
039). It then times every register and bank pair between two clocks at SS
and, for each pair above 85 ps, swaps the clock buffer that drives the
later register's leaf to the next faster flavour, or, where that one is at
the fastest, the earlier register's leaf buffer to the next slower one,
keeping a swap only where the largest difference falls
(``flow/nabeul_fem/eco.tcl``). The routing and the parasitics stand. The
aim is 95 ps on the sign-off's extraction, which read the strip's pairs up
to 8.4 ps higher than the flow's (run 153), so the ECO aims 10 ps below
it.

7.4 Shift
---------

In shift, scan_clk reaches the clk_fast branch through the common trunk and
the divided muxes of both copies directly. The scan_clk inputs of the four
divided muxes (``u_half_mux`` and ``u_quarter_mux`` of each copy) are
therefore fed through delay buffers matched to the clk_fast branch, so the
branches of both regions arrive within 100 ps of each other.
Chains keep the crossing registers on branches of their own behind lockup
latches, and shift hold is repaired at FF on the extracted wires.

7.5 Clock gates
---------------

Every enabled bank of eight bits or more has a clock gate, with the
exceptions below. The record store's sixteen words each have a gate of the
clock_gate wrapper, enabled from the write state that the partition
registers at its boundary (tap_write with the transform reset, tap_buffer
and tap_word), so that a word loads on exactly the edge that loaded it
before. In real_fft and moment_accumulator every register loads under the
unit's activity enable, and synthesis turns that enable, alone or with a
bank's load, into one ICGx1 gate for each bank, on the unit's root. The
FFT's pipeline thus has one gate on 1,769 registers, its reorder store 32
gates of 56 registers, and the moment banks four gates. Synthesis leaves
every register on a path between two clocks, at a port or behind a gate of
the RTL on its multiplexer, so no register passes two gates and no crossing
or port register moves by a gate stage.

At the top, cross_power and fit_engine keep their unit gates of the
clock_gate wrapper. fit_engine's gate clocks 1,127 registers that capture
from clk_half and must keep their leaf, and synthesis takes no enable on the
divided clocks. The two banks of packet_port's stream input, on clk_fast,
have inferred gates. Every gate's test enable is scan_en: synthesis ties an
inferred gate's low, and the floorplan connects it to scan_en before the
chains are stitched. A synchronous reset is part of each enable, so every
register takes its reset in the reset sequence.
The cycles in which each enable and gate opens are given in the interface
specification, section 6.6.

8 Floorplan
===========

8.1 Partition
-------------

The partition is a 2:1 rectangle lying wide, sized so that its routed cells
fill 58% of its core. Its core area is the routed cell area over 0.58,
rounded down to whole rows. With the clock gates of release 1.2 the routed
cells fell from 4,119 to 3,919 um2, which gave a die of 119.34 x 59.67 um
(7,121 um2) with 1.08 um edge margins. Release 1.3's stitch and hold
margins left 3,653 um2, which gives a die of 115.02 x 57.51 um (6,615 um2,
section 15.4). The routed partition fills 58.5% of its core (run 141),
within the one point that the floorplan check allows around the target.

Its clock and tap pins (72) are on the west side and its reset, record, bin,
moment and scan pins (159) on the east side, all on M4. The partition routes
on M1 to M5.

8.2 Top
-------

The four partitions are stacked from north to south as XI, XQ, YI and YQ,
all in the same orientation, with 9.99 um channels between them (the
specification allows at most 12 um). The channels and the gaps above and
below the stack take no cells.

A west channel of 10 um between the die edge and the partitions holds
tap_capture, clock_reset, the scheduler's clk_fast side and the clock point
beside the clk_fast pin. The floorplan holds these modules there, the strip's
modules on the divider copy (scheduler_transform and its carry, cross_power
and the moment registers) in the strip above its south end, and fit_engine,
packet_port and the control carry in the south end; registers that the
incremental placement draws out of their region go back to it, so that each
is clocked from its own region's trees. Each tap bus runs straight from its pins to its
partition's west pins.

The top's own logic is placed in an east strip as tall as the core, which
holds the four banks in one column at its east edge beside cross_power and
the scheduler's clk_half side, where the bin and moment buses converge, and
fit_engine and packet_port at its south end above the stream pins. The strip
is sized at 58% of the top's routed logic with the trees built to budget
(2,972 um2 in the strip), and keeps at least 8 um of logic beside the bank
column. This gave a strip 23.54 um wide and a die of 158.868 x 280.800 um
(44,610 um2, against the goal of 48,000) at release 1.0, with the strip
56.9% full (run 028). With the divider copy and its carry registers the
synthesized netlist grew, and the strip was 23.65 um wide: a die of
158.976 x 280.800 um (44,640 um2), the routed strip 59.8% full (run 045).
With the smaller partitions of release 1.2 the strip was sized from the
top's routed logic with the gates in (3,550 um2): a die of 158.166 x
275.400 um (43,559 um2), the routed strip 55.9% full (run 064). From
release 1.3 on the strip is sized from its own routed cell area with its
taps (3,023 um2): a die of 153.09 x 266.76 um (40,838 um2), the routed
strip 58.3% full (run 157), and global routing has no overflow.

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

Flops are swapped to scan flops after the floorplan, and chains are stitched
after the first global placement. From release 1.3 on, the chains follow the
clock gates (section 15.1): each gate's registers stay together, a chain
holds one run of each clock group, and a lockup latch stands only where a
chain changes clock or enters or leaves an offset tap. scan_en is buffered
as a tree. A project script shifts a pattern through every chain in
simulation, and a short four-state simulation checks that no control output
is unknown after reset.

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

Both levels were synthesized again at P = 4 and at P = 2, once the top was
made generic in its lane count, with the figures given in the following
table (cells without the blocks, and cell area in um2).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Cells, P = 4
     - Cells, P = 2
     - Area, P = 4
     - Area, P = 2
   * - tributary
     - 23,271
     - 23,449
     - 3,471.2
     - 3,483.7
   * - nabeul_fem own logic
     - 17,980
     - 17,963
     - 2,587.9
     - 2,584.3

The P = 2 partition keeps the P = 4 butterfly and twiddle datapath and
serializes only the split stage's output, and it holds 28 bin flops that stay
at zero, so it is no smaller than P = 4. At P = 2 the top feeds the single bin
to both product lanes. P stays 4, which meets the throughput goal with the
shortest record interval, and the layout is built at P = 4 only.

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

The outlines at the freeze followed from the growth factor of the first
plan (a partition die of 126.90 x 63.45 um and a top of 158.71 x 312.66 um
with a south band). They were replaced by the outlines of section 8, sized
from routed cell areas. Two RTL changes came after the freeze, each with its
reason: the phase registers load from a copy of the count on the balanced
clk_fast tree (design review, R15), and the top was made generic in its lane
count, since the two-lane bench could not run (section 12). The P = 4 netlist
of the second is identical to the one before.

Release 1.0 (commit 931a9fe) met every target but the crossing arrival
difference at SS, where four of the six pairs lay 112.8 to 130.3 ps apart.
That report is the reason for the RTL changes of release 1.1, all in the
top: the strip's divider copy (clock_copy), the moment registers in the strip
(moment_capture), the buffer handshake's carry (scheduler_carry) and the
control carry (control_carry), as sections 2.1 and 5 give them. The
equivalence job's findings are the reason for the fourth: the packet port
reads its buffers and the window report by entry number, and an index
outside an array reads zero, which changes no legal access. The partition's
RTL, layout and views are those of release 1.0.

Release 1.1 (commit f74c568) met every target, while every enabled register
below unit level took an edge in every cycle. The power table of its clean
build (46.15 mW, of which the record store drew 1.32 mW in each partition)
is the reason for the RTL changes of release 1.2, all in the partition: the
record store's word gates, and the unit gates of real_fft and
moment_accumulator folded into activity enables that synthesis turns into
bank gates (section 7.5). The function is that of release 1.1. The bench of
release 1.1 passes on the new RTL and netlists at both levels, and the
proofs of the new RTL against release 1.1's are given in run record 021.

14 Partition testbench
======================

Release 1.2's partition was tested where it stands, by the locked testbench,
which sees only the block's ports. The rules of the partition's pins
(interface specification, section 6.6) could not judge the partition's
mutants there, since the sign-off's testbench may not reach inside the
design. From the release 1.2 sign-off on, the partition has a testbench of
its own, and the top keeps the locked testbench with its nine runs. The
sign-off simulates the partition as RTL at the top, so the partition's
testbench alone runs its netlists, and it carries everything that the locked
testbench gave them.

The partition's testbench instantiates ``tributary`` once and the partition
rules on its port nets. It drives every input, holds scan_en and scan_in at
0, and checks every output but scan_out, which the routed netlist drives
from a chain. Every run of the locked testbench is replayed on the pins of
each of the four copies, with record_go, its command, both resets and the
tap writes at the cycles where the top drives them, and idle tap words drawn
with ``$urandom``. The replay is captured from the top's RTL runs by a
committed generator, and make captures it again before the partition's
sign-off. Two runs of its own test each partition reset alone and the first
accesses after it (interface specification, section 6.5). The same two runs
go on to records at full scale and with exact rounding ties, which take every
bin and 32-point output to its full width, and to one window of 4,095
records, which takes the moment sums to bit 25 of moment_dc and bit 37 of
moment_power (section 8 of the interface specification gives the widths;
no legal input sets bit 38). Expected bins and
moments come from the reference model and the specification, never from a
simulation of the design. The workload run replays the XI copy over the
top's whole workload run and gives the partition's power, so the block's
figure keeps its meaning. Twelve runs at most, all within 40 s, keep the
gate-level and mutant runs short.

The design is unchanged. The draw stays the sign-off's, and its bar of 26
of 30 rests on survivor 14 and on every present catch kept: survivors 4 and
31 change only gating, and 7 and 20 need record_go spacing that the
interface forbids.

15 Release 1.3: hold repair and area recovery
=============================================

Release 1.2 carried 17,340 hold buffers: 3,508 in each partition and 3,308
in the top. Release 1.3 removes their two causes, the scan stitch and the
repair margins, and gives the freed area back by shrinking both outlines to
58%. The RTL is unchanged, so the locked testbenches judge it as before.

15.1 Scan chains
----------------

Each clock gate's registers form a branch of their own, the registers on a
clock's free tree another, and the registers bound for offset taps keep one
branch for each clock. Branches are grouped by clock and offset tap. The
stitch orders the groups, the tail group first and each clock's offset group
ahead of the clock's own, tours a group's gates by their centroids, orders
each gate's registers by the row serpentine and cuts the sequence into eight
chains of equal length. A gate that does not fit the room left in a chain
goes whole to the next one, and the group's free-tree registers fill the
room. A lockup latch stands only where a chain changes group.

The partition's chains begin and end on the clk_half free tree, whose
record, bin and moment registers stand beside its east pins, and its scan
ports are timed on clk_half in func mode. With clk_fast as the tail the
chains ended on the tap registers of the west edge, which the placer drew
east, and their port skew reached 62 ps at SS (run 123). The top keeps no
tail group, and its chain counts, ports and lengths are unchanged.

Three gates hold more registers than a chain, against the 64 that the
revision assumed: real_fft's gate in the partition (1,769) and the gates of
fit_engine (878 registers on its tree, with 488 more on offset taps) and
cross_power (740) at the top. Each spans three chains, one run in each.
Every other gate is whole on one chain. The floorplan and scan check holds
both levels to the rules in the following table.

=============================================  ===============  ===============
Rule                                           Partition        Top
=============================================  ===============  ===============
lockup latches, at most                        48               7
links between two gates, at most               gates + chains   gates + chains
runs of one group in a chain                   1                1
chain ends on the tail group                   clk_half         no tail
chain lengths differ by at most                66 (largest      32
                                               whole gate)
=============================================  ===============  ===============

15.2 Hold repair margins
------------------------

A repair margin covers the drop between the slack that a repair stage sees
and the slack that the next stage sees before its own repair, and for the
last repair the drop to the sign-off's extraction. The drops are measured
end by end on one netlist at FF and SS in both modes, and each margin is
the worst drop of an end whose slack after the stage is under 30 ps. Ends
above 30 ps drop further (a shift output at the top by 38 ps, from 56 to
18 ps), but none fell under zero in any run measured, and a margin taken
over them (22 ps at the top's global route) put 1,116 buffers on scan links
whose own drops stay under 9 ps (record 036). The repair pads an end only
up to its stage's margin, never beyond it.

Paths that neither level times whole take margins of their own, repaired
first with the other register paths set aside. The partition's pin paths
keep release 1.2's 20 ps, and its crossing registers and lockup latches take
40 ps, because the top brings the partition's clk_half registers to its
clk_fast ones in both modes, while the partition's own constraints see its
two pins at once: a crossing from a clk_half offset tap to a clk_fast one
comes 85 ps nearer its hold limit at SS in the block than alone, and one
repaired to 20 ps alone fell to -17.6 ps in the flat shift check. The top's
pin paths, the pins of its partitions and banks included, take 22 ps at
global route; at detailed route the ports' paths take 28 ps, the
partitions' and banks' pins 23 ps and its crossing registers and lockup
latches 18 ps, because its shift port budgets count from the scan_clk
register nearest the mean, which a session with both corners loaded picks
differently from the sign-off (a tap input repaired to 11 ps missed by
5.9 ps at SS), and a partition's bin output lost 17.6 ps from the flow's
extraction to the sign-off's (record 036).

Each stage pads to its own margin, and the later stages move the clocks
and wires under the padding, so the buffers of the tree and global route
stages can leave a path well above the margins of the last repair; a path
padded at two stages also ends behind a chain of two cells. At the top,
after the repair on the extracted wires, each repair buffer is therefore
timed in every scene for the worst path to each of up to 200 endpoints
through it, and taken out where every such path keeps, less the buffer's
own delay, the last repair's margin of its class plus 1 ps; chains of two
or more are then replaced by fewer hold cells on the same rule, with setup
kept (``flow/hold_trim.tcl``). In run 157 this took out 25 buffers and 173
more from 172 chains, 1,719 to 1,521 (record 040).

The margins and the drops that set them are given in the following table,
in ps, from run 126 for the partition and run 128 for the top (pin margins
from runs 132 and 135).

==========  =========  ================  ==========  ===========  ==========
Level       Stage      Worst drop under  Register    Pin margin   Crossing
                       30 ps, register   margin                   margin
                       and pin ends
==========  =========  ================  ==========  ===========  ==========
tributary   tree       6.3, 12.1         7           20           40
tributary   global     13.3, 1.1         14          20           40
tributary   detailed   2.5, 0.7          3           20           40
nabeul_fem  tree       9.8, 0.0          10          \-           \-
nabeul_fem  global     5.1, 21.7         6           22           \-
nabeul_fem  detailed   10.0, 8.3         11          28 ports,    18
                                                     23 blocks
==========  =========  ================  ==========  ===========  ==========

15.3 Gated branches
-------------------

The tree builder takes a small clock gate for a leaf sink and hangs it one
level below the other gates, so its registers land late. After the tree is
built, every gated branch of clk_half in the partition is measured at SS and
FF against the median of the gated branches. A branch more than 5 ps off has
its gate moved to the clock net of the nearest gate on the common level,
with one buffer behind it where that lands nearer the median. In release
1.2 the dc_sum bank landed 10.5 ps after the median at FF. In release 1.3
the tree moved the dc_sum and power_sum gates (from 307.4 and 314.0 ps to
295.9 and 303.6 ps at SS, median 301.8 ps), and the routed gated branches of
clk_half lie within 161.0 to 168.1 ps at FF, dc_sum at 163.1 ps (run 126).

15.4 Outlines
-------------

With the stitch and margins settled at release 1.2's outlines, the
partition routed at 3,653 um2 of cell area, 54.2% of its core (run 125).
Its core is derived afresh as a 2:1 rectangle of 3,653 / 0.58 = 6,298 um2,
on the row and site grid, which gives a die of 115.02 x 57.51 um
(6,615 um2, against 7,121 um2 in release 1.2). The stack keeps its
channels of 9.99 um, and the top's core shrinks with it to 264.6 um in
height.

The top's strip is sized from its own routed cell area with its taps, as
the floorplan check counts it: 3,023 um2 in run 128, against 3,177 um2 in
release 1.2, over 0.58 and beside the bank column. This gives a die of
153.09 x 266.76 um (40,838 um2, against 43,559 um2). The floorplan scripts
find every object by query and take every size from these two figures, and
the top's trunk, divider copies and trees are rebuilt from the partition's
new views at each run.

15.5 Results
------------

Release 1.3's figures are given in the following table against release
1.2's, from the partition's layout of run 141 (sign-off run 142) and the
top's of run 157 (sign-off run 158).

==============================  ===============  ===============  ============
Figure                          Release 1.2      Release 1.3      Target
==============================  ===============  ===============  ============
hold buffers, each partition    3,508            277              800
hold buffers, top               3,308            1,521            1,650
lockup latches                  32 and 7         6 and 7          48 and 7
partition die, um2              7,121            6,615            below 7,500
top die, um2                    43,559           40,838           below 48,000
routed utilization              58.8%, 55.9%     58.7%, 58.3%     58% +/- 1
crossing pairs at SS, ps        74.2 to 91.6     77.2 to 90.5     95
flat setup, flat hold, ps       +6.4, +1.9       +7.4, +3.2       positive
block power at the workload     37.822 mW        37.366 mW        37.822 mW
==============================  ===============  ===============  ============

In run 141 the crossing pairs rose to 116.5 ps, as the strip's chains and
taps landed 10 to 20 ps off their targets on the routed wires of the
smaller outline (record 038). The final stage now lands each chain and group
on the routed wires (section 7.3, record 039), and takes out the repair
buffers that the last repair's margins spare (section 15.2, record 040).
The top's figures above are those of run 157 with its sign-off run 158,
beside the partition's of run 141 with its sign-off run 142, and the flat
and crossing figures those of the release build (run 159). The flat setup
margin of +7.4 ps lies on the tap_hold output path, which carries a hold
cell of 59 ps from the port paths' margin.
