# ----------------------------------------------------------------------
# unmatched.sdc
# Constraint on a port the partition lacks
# ----------------------------------------------------------------------

create_clock -name clk_fast -period 888.889 [get_ports clk_fast]
set_input_delay 400 -clock clk_fast [get_ports tap_missing]
