# ----------------------------------------------------------------------
# cut_period.func.sdc
# Functional constraints with clk_fast cut to 500 ps
# ----------------------------------------------------------------------

source constraints/nabeul_fem.func.sdc

# The divided clocks follow their master, so every domain is cut with it
create_clock -name clk_fast -period 500 [get_ports clk_fast]
