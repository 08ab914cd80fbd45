# ----------------------------------------------------------------------
# tributary.shift.sdc
# Scan shift constraints of the tributary partition
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

set scan_period 4000.0

# In shift the top's bypass muxes drive scan_clk onto both clock pins
create_clock -name scan_clk -period $scan_period [get_ports {clk_fast clk_half}]

# Shift mode: scan flops take SI and clock gates are open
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

# Every input, both clocks included, is driven by a mid-size kit buffer
# and every output sees about 10 fF. The timing views are written from a
# copy without the driver, which the view would add to every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Ports, against scan_clk
# ----------------------------------------------------------------------

set scan_reference [at_mean_arrival scan_clk]

# The top holds the functional inputs while it shifts, but the boundary
# registers still load them, so they share the scan pins' budget
set shift_inputs [get_ports {scan_in* tap_* half_phase record_* rst_fast_n rst_half_n}]
set_input_delay  {*}$scan_reference -max 1600 $shift_inputs
set_input_delay  {*}$scan_reference -min 40   $shift_inputs
set_output_delay {*}$scan_reference -max 1600 [all_outputs]
set_output_delay {*}$scan_reference -min 0    [all_outputs]
