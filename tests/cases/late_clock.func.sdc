# ----------------------------------------------------------------------
# late_clock.func.sdc
# Functional constraints with 150 ps of extra clock source latency
# ----------------------------------------------------------------------

source constraints/nabeul_fem.func.sdc

# Every register of every domain arrives 150 ps later, which moves each
# insertion out of its 5% window
set_clock_latency -source 150 [get_clocks clk_fast]
