# ----------------------------------------------------------------------
# tributary.func.sdc
# Functional mode constraints of the tributary partition
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set fast_period 888.889
set half_period [expr {2 * $fast_period}]

# clk_half comes from the top's divider on a port of its own. It rises
# with every other clk_fast edge, so both clocks start at time zero and are
# timed together.
create_clock -name clk_fast -period $fast_period [get_ports clk_fast]
create_clock -name clk_half -period $half_period [get_ports clk_half]

# Functional mode: scan flops take D, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

set_clock_uncertainty -setup [expr {0.03 * $fast_period}] [get_clocks clk_fast]
set_clock_uncertainty -setup [expr {0.03 * $half_period}] [get_clocks clk_half]
set_clock_uncertainty -hold  8                            [all_clocks]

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

set fast_reference [at_mean_arrival clk_fast]
set half_reference [at_mean_arrival clk_half]

# ----------------------------------------------------------------------
# Tap group, west side, clk_fast
# ----------------------------------------------------------------------

# Launched by the top's tap and scheduler registers in the west channel,
# within about 20 um of these pins. Outside: clock-to-output near 60 ps and
# one buffered stretch of wire near 60 ps at SS, 120 ps in all, given
# 400 ps (45%). Inside: 888.9 - 400 - 26.7 = 462 ps to the boundary
# register. Minimum: the top's clock-to-output alone, 40 ps.
set tap_inputs [get_ports {tap_data* tap_write tap_buffer tap_word* half_phase}]
set_input_delay {*}$fast_reference -max 400 $tap_inputs
set_input_delay {*}$fast_reference -min 40  $tap_inputs

# ----------------------------------------------------------------------
# Record group, east side, clk_half
# ----------------------------------------------------------------------

# Launched by the scheduler's clk_half registers in the east strip beside
# the record pins. One set drives all four partitions, the farthest about
# 130 um up or down the stack, about 300 ps with buffers at SS. Outside:
# 1000 ps (56%), which leaves 1777.8 - 1000 - 53.3 = 724 ps inside for a
# pin and one boundary register.
set record_inputs [get_ports {record_* rst_half_n}]
set_input_delay {*}$half_reference -max 1000 $record_inputs
set_input_delay {*}$half_reference -min 40   $record_inputs

# ----------------------------------------------------------------------
# Bin and moment groups, east side, clk_half
# ----------------------------------------------------------------------

# Captured by cross_power and fit_engine registers in the east strip, up
# to about 150 um away for the outer partitions. Outside: 1000 ps (56%),
# inside: 724 ps from the output register to the pin.
set half_outputs [get_ports {bin_* moment_*}]
set_output_delay {*}$half_reference -max 1000 $half_outputs
set_output_delay {*}$half_reference -min 0    $half_outputs

# ----------------------------------------------------------------------
# Fast reset, east side, clk_fast
# ----------------------------------------------------------------------

# Launched in clock_reset in the west channel and routed round the
# partition to its east pins, about 150 um or 300 ps at SS with the
# clock-to-output. Outside: 600 ps (67%), which leaves 262 ps for the pin
# and the one boundary register beside it.
set_input_delay {*}$fast_reference -max 600 [get_ports rst_fast_n]
set_input_delay {*}$fast_reference -min 40  [get_ports rst_fast_n]

# ----------------------------------------------------------------------
# Test group, east side
# ----------------------------------------------------------------------

# The chains stay connected in functional mode: scan_in reaches the first
# SI pins and scan_out follows a functional register. Every chain begins
# and ends on the clk_half free tree, beside the east pins, so both are
# timed on clk_half. The top passes them straight to its north edge, up to
# about 250 um away, so the outside share is the top's 200 ps plus about
# 400 ps of buffered wire, 600 ps in all.
set_input_delay  {*}$half_reference -max 600 [get_ports scan_in*]
set_input_delay  {*}$half_reference -min 40  [get_ports scan_in*]
set_output_delay {*}$half_reference -max 600 [get_ports scan_out*]
set_output_delay {*}$half_reference -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------
# Record store to FFT crossing, clk_fast to clk_half
# ----------------------------------------------------------------------

# No exception. The read register loads one clk_fast cycle before each
# clk_half edge and holds across it, so the crossing is one clk_fast cycle.
