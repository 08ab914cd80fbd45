# ----------------------------------------------------------------------
# hold_endpoints.tcl
# Hold slack of every endpoint of a routed level
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/report_timing.tcl

# ----------------------------------------------------------------------
# Wires and modes
# ----------------------------------------------------------------------

set spef $::env(HOLD_SPEF)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne {}} {
    set_mode func
    read_constraints
    read_spef -name extracted $spef
    set_mode shift
    if {"slow" in $::env(CORNERS)} {
        define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS_SLOW)] -spef extracted
    }
    if {"fast" in $::env(CORNERS)} {
        define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS_FAST)] -spef extracted
    }
    read_sdc_strict $::env(SHIFT_SDC)
    set_mode func
}

# Port delays count from the registers' clock arrival on these wires
read_constraints

# ----------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------

report_hold_endpoints $::env(HOLD_ENDPOINTS)
puts "hold_endpoints: written to $::env(HOLD_ENDPOINTS)"
