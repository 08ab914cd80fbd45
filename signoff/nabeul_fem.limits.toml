# ----------------------------------------------------------------------
# nabeul_fem.limits.toml
# Top-level limits of the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_2p_64x64 = 2.0 }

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
name           = ["clk_quarter"]
modes          = ["func"]
period_ns      = 3.555556
uncertainty_ns = [0.008, 0.106666]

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
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["tap_*"]
modes     = ["func"]
input_ns  = [0.040, 0.578]
output_ns = [0.040, 0.578]

[[timing.port]]
name      = ["cfg_*", "rpt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# ----------------------------------------------------------------------
# Outline at the RTL freeze
# ----------------------------------------------------------------------

# The partition stack at 58%, the west channel and channels, and the own
# logic and banks at 58% of an east strip as tall as the stack
[[goal]]
figure = "die_area_um2"
max    = 48000.0

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

[[goal]]
figure = "record_samples"
value  = "bench_record_cycles * bench_fft_lanes"
max    = 64.0
