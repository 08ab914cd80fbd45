# ----------------------------------------------------------------------
# tributary.limits.toml
# Partition limits of the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_fast"]
modes          = ["func"]
period_ns      = 0.888889
uncertainty_ns = [0.008, 0.026666]

[[timing.clock]]
name           = ["clk_half"]
modes          = ["func"]
period_ns      = 1.777778
uncertainty_ns = [0.008, 0.053333]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
period_ns      = 0.888889
uncertainty_ns = [0.008, 0.026666]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.12]

# ----------------------------------------------------------------------
# Outline at the RTL freeze
# ----------------------------------------------------------------------

# 58% of the routed cell area as a 2:1 core, with 1.08 um edge margins
[[goal]]
figure = "die_area_um2"
max    = 7500.0
