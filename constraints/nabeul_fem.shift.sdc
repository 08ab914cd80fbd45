# ----------------------------------------------------------------------
# nabeul_fem.shift.sdc
# Scan shift constraints of the monitor top
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

set scan_period 4000.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# Shift mode: the three bypass muxes select scan_clk, so the dividers are
# bypassed and every register, partition and bank runs on scan_clk
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan flops take SI, clock gates are open, the divider is held
set_case_analysis 1 [get_ports scan_en]

set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold  8                            [get_clocks scan_clk]

# ----------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Ports, against scan_clk
# ----------------------------------------------------------------------

set scan_reference [at_mean_arrival scan_clk]

# The tester holds the functional inputs while it shifts, but the input
# registers still load them, so they share the scan pins' budget
set shift_inputs [get_ports {scan_in* tap_xi* tap_xq* tap_yi* tap_yq* tap_record_start cfg_valid cfg_data* rpt_ready}]
set_input_delay  {*}$scan_reference -max 1600 $shift_inputs
set_input_delay  {*}$scan_reference -min 40   $shift_inputs
set_output_delay {*}$scan_reference -max 1600 [all_outputs]
set_output_delay {*}$scan_reference -min 0    [all_outputs]

# ----------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------

# rst_n is asynchronous and reaches only the clear pins of the reset
# synchronizers, so it is bounded by a delay rather than timed against a
# clock. Removal is left out, because release is resynchronized.
set_max_delay -ignore_clock_latency 800 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
