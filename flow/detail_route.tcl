# ----------------------------------------------------------------------
# detail_route.tcl
# Detailed route, then repair on extracted wires
# ----------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(START_DB) $::env(BUILD_DIR)/grt.odb
source $::env(FLOW_DIR)/read_design.tcl

lassign [split $plan_signal_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
                       -droute_end_iter 64 -verbose 1]

detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt {*}$route_options

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------

# Routed clock wires move a few registers away from their estimate, which
# can leave hold misses that only the extracted layout shows. The
# repaired cells are placed and their nets routed again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/route.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BUILD_DIR)/route.spef
}

# Where a level has a shift mode, its hold is repaired in the same pass,
# so that the padding in one mode is timed in the other. Naming the first
# mode drops the constraints read so far, so they are read again.
if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne {}} {
    set_mode func
    read_constraints
    read_spef -name routed $::env(BUILD_DIR)/route.spef
    set_mode shift
    define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS_SLOW)] -spef routed
    define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS_FAST)] -spef routed
    read_sdc_strict $::env(SHIFT_SDC)
    set_mode func
    set ::hold_modes {func shift}
}

source $::env(FLOW_DIR)/report_timing.tcl
report_hold_endpoints $::env(BUILD_DIR)/reports/hold_endpoints/route_before.tsv

global_route -start_incremental
repair_hold route
set route_margin [expr {[info exists ::env(ROUTE_SETUP_MARGIN)] && $::env(ROUTE_SETUP_MARGIN) ne "" ? $::env(ROUTE_SETUP_MARGIN) : 0}]
repair_timing -setup -setup_margin $route_margin

# A level may take out the repair buffers that this repair's margins leave
# to spare, and replace chains of them by fewer cells (hold_trim.tcl)
if {[info exists ::env(HOLD_TRIM)] && $::env(HOLD_TRIM) eq "1"} {
    source $::env(FLOW_DIR)/hold_chains.tcl
    source $::env(FLOW_DIR)/hold_trim.tcl
    set margins {}
    foreach {class name} {port BOUNDARY_HOLD_MARGIN_ROUTE block BLOCK_HOLD_MARGIN_ROUTE
                          crossing CROSSING_HOLD_MARGIN_ROUTE other HOLD_MARGIN_ROUTE} {
        set value $::env(HOLD_MARGIN_ROUTE)
        if {[info exists ::env($name)] && $::env($name) ne "" && $::env($name) > $value} {
            set value $::env($name)
        }
        dict set margins $class $value
    }
    puts "hold_trim: margins $margins"
    hold_trim $margins
    hold_trim_chains $margins $::env(HOLD_CELLS) $route_margin
}
report_hold_endpoints $::env(BUILD_DIR)/reports/hold_endpoints/route_after.tsv

# A level whose routed wires break a slew limit, as the top's scan_en
# tree did, has its drivers repaired once more on the extracted wires.
# Timing gives a net held by case analysis no slew, so scan_en is freed
# for this repair. Nothing is timed after it in this session.
if {[info exists ::env(ROUTE_SLEW_MARGIN)] && $::env(ROUTE_SLEW_MARGIN) ne {}} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt {*}$route_options
check_antennas

write_db $::env(BUILD_DIR)/route.odb
