# ----------------------------------------------------------------------
# tributary.toml
# Sign-off configuration of the tributary partition
# ----------------------------------------------------------------------

include = "signoff/tributary.limits.toml"
design  = "designs/tributary.json"

# Both clocks come from the top's clk_fast, clk_half through its divider
related_clocks = [["clk_fast", "clk_half"]]

[files]
synth = "build/tributary/synth.v"
def   = "build/tributary/final.def"
gds   = "build/tributary/final.gds"

# The partition's testbench replays u_tributary_xi's pins of the top's
# workload run, for exactly that run's length
[power]
workload = "test=workload"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tributary.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tributary.shift.sdc"]

# ----------------------------------------------------------------------
# Port environment and budgets
# ----------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name     = ["tap_*", "half_phase"]
modes    = ["func"]
input_ns = [0.040, 0.400]

[[timing.port]]
name     = ["rst_fast_n"]
modes    = ["func"]
input_ns = [0.040, 0.600]

[[timing.port]]
name     = ["record_*", "rst_half_n"]
modes    = ["func"]
input_ns = [0.040, 1.000]

[[timing.port]]
name      = ["bin_*", "moment_*"]
modes     = ["func"]
output_ns = [0.0, 1.000]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.040, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.040, 1.600]
output_ns = [0.0, 1.600]

# ----------------------------------------------------------------------
# Test logic added by the layout flow
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock branch to the other"
