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

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt {*}$route_options
check_antennas

write_db $::env(BUILD_DIR)/route.odb
