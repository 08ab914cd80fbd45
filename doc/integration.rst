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

Nabeul-FEM is delivered as one hard block, ``nabeul_fem``, in ASAP7. It
contains four copies of the hardened partition ``tributary`` and four
64 x 64 two-port bank SRAMs. It measures 158.71 x 312.66 um as first placed,
with the tap on the west edge, the packet streams on the south edge and the
test pins on the north edge. Its ports and behaviour are specified in
Nabeul-FEM ports, registers and arithmetic, and its floorplan and clocks in
Nabeul-FEM specification, floorplan and clocks.

2 Clock and reset
=================

clk_fast comes from the DSP's clock tree to the pin at the centre of the west
edge, at 1,125 MHz. The block divides it for its own slower clocks, so no
other functional clock is connected. The block's tree is built to reach its
clk_fast registers 595 ps after the pin at SS, and its divided-clock
registers 710 ps after it.
The DSP's flops that talk to the tap and the streams must be clocked at the
same time as the block's port registers, that is, the chip tree balances the
neighbour's flop clock to the block's 595 ps insertion. The timing views carry
that insertion.

rst_n is asserted asynchronously and may be released at any time, because the
block synchronizes the release. clk_fast must run while rst_n is low. The
shortest reset pulse and the time from release to the first configuration
word are given in Nabeul-FEM ports, registers and arithmetic, section 13.3.
In scan mode rst_n has no effect.

3 Interface timing
==================

Both interfaces are budgeted against the neighbour's flop clock, balanced as
in section 2. What the neighbour must meet is given in the following table,
with the share that the block keeps for itself.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Ports
     - Neighbour
     - Block
   * - tap_xi, tap_xq, tap_yi, tap_yq, tap_record_start (in)
     - clock-to-output and wire to the pin between 40 ps and 578 ps
     - 284 ps from pin to register
   * - tap_hold (out)
     - wire from the pin and setup within 578 ps, wire less hold at least
       40 ps
     - 284 ps from clock to pin
   * - cfg_valid, cfg_data, rpt_ready (in)
     - clock-to-output and wire to the pin between 0 and 400 ps
     - 462 ps from pin to register
   * - cfg_ready, rpt_valid, rpt_data (out)
     - wire from the pin and setup within 400 ps, wire not shorter than the
       hold time
     - 462 ps from clock to pin
   * - every input and output in shift
     - 1,600 ps on scan_clk each way, 40 ps minimum on inputs
     - 2,280 ps

The setup uncertainty (3% of each period) is counted in the block's share.
Every functional input and output is registered at the pin, so these budgets
do not depend on the block's internal state. In func the scan pins are
static, and rst_n, which is asynchronous, needs no timing from the chip.

4 Hand-off views
================

The Makefile builds every hand-off view from a clean checkout and the
installed tools. The views are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Content
   * - GDS
     - The merged layout of the block with its partitions and kit cells. The
       banks have no layout of their own and appear as empty cells of their
       abstract size, to be replaced by the production SRAM.
   * - LEF
     - The abstract of the block, with its pins, its obstructions on M1 to M7
       and its supply pins on M8 and M9.
   * - Liberty
     - Timing models of the block at SS (0.63 V, 100 C) and FF, with the
       clock insertion on the port arcs.
   * - Netlist
     - The routed Verilog netlist of the top and of the partition, with the
       scan chains stitched.
   * - SPEF
     - Parasitics of the top and of the partition at each corner, for flat
       timing of the two levels together.
   * - SDC
     - The constraints of the func and shift modes, with the clocks, the
       generated clocks on the divider outputs and the port budgets of
       section 3. They hold no exception between the clocks, because every
       crossing is a single cycle of the faster clock.

The crossing report, which gives each clock pair's worst setup slack, worst
hold slack and clock arrival difference for each mode and corner, is handed
over with the views.

5 Power
=======

VDD and VSS are brought out as straps on M8 (horizontal) and M9 (vertical)
over the whole block. The chip grid connects to the M9 straps from above. The
block's static IR-drop limit of 3% per rail is counted from those pins and
shared as 1.0% in the partition and 2.0% at the top, so the drop of the chip
grid up to the pins is outside it. Each bank is counted at 2 mW. The block's
power figures come from the testbench's sustained workload and are reported
with the runs.

6 Test
======

The test pins are on the north edge. scan_clk runs at 250 MHz and is used in
shift only. scan_in[39:0] and scan_out[39:0] carry 40 chains (eight of the top
and eight for each partition, in the order given in the port specification,
section 3), each of at most about 1,000 flops.

To enter shift, the tester stops clk_fast and scan_clk low, sets scan_mode
to 1 and then scan_en to 1, and starts scan_clk. To capture it stops the
clocks low again, clears scan_en and pulses clk_fast. The divided clocks then
start together from a known phase. scan_mode held at 1 keeps the reset
synchronizers released, so the chip's reset does not disturb a test. The
clock gates take scan_en as test enable. The counter and synchronizer flops
are not on any chain.

7 Estimates
===========

Some of what is handed over rests on estimates and is marked so in the runs.

* The bank SRAM is modelled by a generated abstract, a Liberty at SS, TT and
  FF and a behavioural model. Its timing and its 2 mW of power are estimates,
  and DRC and LVS treat it as a black box. Timing and power that include a
  bank path must be checked again with the production SRAM's views.
* The die size is that of the first placement and is confirmed only when the
  block is routed.
* The shortest window that runs without a gap is computed from the RTL's
  cycle counts, not measured on a run at that length.
* The partition's insertion delay is carried in its timing views, and the
  flat timing of the two levels together is the reference for the crossing
  report.
