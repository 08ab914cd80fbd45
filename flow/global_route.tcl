# ----------------------------------------------------------------------
# global_route.tcl
# Global route, repair on routed estimates
# ----------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(START_DB) $::env(BUILD_DIR)/cts.odb
source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/hold_chains.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Lower layers keep room for pin access, upper ones carry the long nets
lassign [split $plan_signal_layers -] bottom_layer top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $bottom_layer $::env(ROUTE_ADJUSTMENT_BOTTOM)

global_route -congestion_report_file $::env(BUILD_DIR)/reports/congestion.rpt -verbose

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The repair is routed again in whole, because an incremental update
# around the buffers that crowd the bank pins left overflow behind.
estimate_parasitics -global_routing
report_hold_endpoints $::env(BUILD_DIR)/reports/hold_endpoints/grt_before.tsv

# A level whose clock chains and taps were built to a budget retunes them
# here, after the tree stage's repair and legalizing have moved them
if {[file exists $::env(BUILD_DIR)/clock_taps.tcl]} {
    source $::env(FLOW_DIR)/clock_taps.tcl
    source $::env(BUILD_DIR)/clock_taps.tcl
    estimate_parasitics -placement
    tap_retune $block
    detailed_placement
    estimate_parasitics -global_routing
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold grt
merge_level_hold_chains
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(BUILD_DIR)/reports/congestion_repair.rpt -verbose

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# The kit has no antenna rules, so this only confirms that none is broken
check_antennas

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_hold_endpoints $::env(BUILD_DIR)/reports/hold_endpoints/grt_after.tsv
report_level_timing $::env(BUILD_DIR)/reports/grt_timing.txt
report_level_corners $::env(BUILD_DIR)/reports/grt_timing.txt
report_level_clocks $::env(BUILD_DIR)/reports/grt_clocks.txt

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db $::env(BUILD_DIR)/grt.odb
write_guides $::env(BUILD_DIR)/grt.guide
