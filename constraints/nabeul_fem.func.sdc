# ----------------------------------------------------------------------
# nabeul_fem.func.sdc
# Functional mode constraints of the monitor top
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set fast_period    888.889
set half_period    [expr {2 * $fast_period}]
set quarter_period [expr {4 * $fast_period}]

create_clock -name clk_fast -period $fast_period [get_ports clk_fast]

# The divided clocks are defined on the kit buffer after each divider
# flop, ahead of the scan bypass mux. Each rising edge of either one comes
# with a clk_fast edge, and each rising edge of clk_quarter with one of
# clk_half.
#
# Two dividers count in step: clock_reset's beside the clk_fast pin, which
# clocks the partitions and the west channel, and the copy at the east
# strip's clock entry (u_strip_clocks). Each divided clock is one clock,
# defined on the buffer of every copy, so a path between the partitions
# and the strip in one divided clock is timed at that clock's period.
create_generated_clock -name clk_half -source [get_ports clk_fast] -divide_by 2 \
    [get_pins {u_clock_reset.u_half_buf.u_cell/Y u_strip_clocks.u_half_buf.u_cell/Y}]
create_generated_clock -name clk_quarter -source [get_ports clk_fast] -divide_by 4 \
    [get_pins {u_clock_reset.u_quarter_buf.u_cell/Y u_strip_clocks.u_quarter_buf.u_cell/Y}]

# The copies load the balanced count's next state in clock_reset
# (count_half_q and count_quarter_q through the clear by the early reset
# synchronizer and the hold under scan_en). These paths into
# u_clock_reset.divider_*_q and u_strip_clocks.divider_*_q are single
# clk_fast cycles and are timed as such, with no exception.

# Functional mode: the three bypass muxes select clk_fast and the dividers
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flops take D, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

set_clock_uncertainty -setup [expr {0.03 * $fast_period}]    [get_clocks clk_fast]
set_clock_uncertainty -setup [expr {0.03 * $half_period}]    [get_clocks clk_half]
set_clock_uncertainty -setup [expr {0.03 * $quarter_period}] [get_clocks clk_quarter]
set_clock_uncertainty -hold  8                               [all_clocks]

# ----------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

# Every input, clk_fast included, is driven by a mid-size kit buffer of
# the neighbouring block, and every output sees about 10 fF of pin and wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Tap interface, west edge, clk_fast
# ----------------------------------------------------------------------

set fast_reference [at_mean_arrival clk_fast]

set tap_inputs [get_ports {tap_xi* tap_xq* tap_yi* tap_yq* tap_record_start}]
set_input_delay  {*}$fast_reference -max 578 $tap_inputs
set_input_delay  {*}$fast_reference -min 40  $tap_inputs
set_output_delay {*}$fast_reference -max 578 [get_ports tap_hold]
set_output_delay {*}$fast_reference -min 40  [get_ports tap_hold]

# ----------------------------------------------------------------------
# Packet streams, south edge, clk_fast
# ----------------------------------------------------------------------

set stream_inputs  [get_ports {cfg_valid cfg_data* rpt_ready}]
set stream_outputs [get_ports {cfg_ready rpt_valid rpt_data*}]
set_input_delay  {*}$fast_reference -max 400 $stream_inputs
set_input_delay  {*}$fast_reference -min 0   $stream_inputs
set_output_delay {*}$fast_reference -max 400 $stream_outputs
set_output_delay {*}$fast_reference -min 0   $stream_outputs

# ----------------------------------------------------------------------
# Test interface, north edge
# ----------------------------------------------------------------------

# The chains stay connected in functional mode: scan_in reaches the first
# SI pins and scan_out follows a functional register, so both are timed on
# clk_fast with a small outside share.
set_input_delay  {*}$fast_reference -max 200 [get_ports scan_in*]
set_input_delay  {*}$fast_reference -min 40  [get_ports scan_in*]
set_output_delay {*}$fast_reference -max 200 [get_ports scan_out*]
set_output_delay {*}$fast_reference -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------

# rst_n is asynchronous and reaches only the clear pins of the reset
# synchronizers, so it is bounded by a delay rather than timed against a
# clock. Removal is left out, because release is resynchronized.
set_max_delay -ignore_clock_latency 800 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------
# Crossings among clk_fast, clk_half and clk_quarter
# ----------------------------------------------------------------------

# None needs an exception. A clk_fast register read by divided logic loads
# one clk_fast cycle before the divided edge, and divided registers read on
# the clk_fast side are sampled on the next clk_fast edge, so every
# crossing is a single clk_fast cycle as the waveforms give it.
