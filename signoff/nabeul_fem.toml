# ----------------------------------------------------------------------
# nabeul_fem.toml
# Sign-off configuration of the monitor top
# ----------------------------------------------------------------------

include = "signoff/nabeul_fem.limits.toml"
design  = "design.json"

# The partition's views; an early run may point at views of a placed one
[vars]
tributary_views = "build/tributary"

[files]
synth = "build/nabeul_fem/synth.v"
def   = "build/nabeul_fem/final.def"
gds   = "build/nabeul_fem/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nabeul_fem.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nabeul_fem.shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2p_64x64"
lef   = "build/macros/fakeram7_2p_64x64/fakeram7_2p_64x64.lef"
lib   = { slow = "build/macros/fakeram7_2p_64x64/fakeram7_2p_64x64_ss.lib", typical = "build/macros/fakeram7_2p_64x64/fakeram7_2p_64x64_tt.lib", fast = "build/macros/fakeram7_2p_64x64/fakeram7_2p_64x64_ff.lib" }
model = ["macros/fakeram7_2p_64x64/fakeram7_2p_64x64.sv"]

[[macro]]
name = "tributary"
lef  = "$tributary_views/tributary.lef"
gds  = "build/tributary/final.gds"
lib  = { slow = "$tributary_views/tributary_ss.lib", typical = "$tributary_views/tributary_tt.lib", fast = "$tributary_views/tributary_ff.lib" }

# ----------------------------------------------------------------------
# Port environment and budgets
# ----------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.040, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.040, 1.600]
output_ns = [0.0, 1.600]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the only reset pin, asserted asynchronously and released through one synchronizer per clock in clock_reset"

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
reason = "lockup latches where a top chain passes from one clock branch to another"
