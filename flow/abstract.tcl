# ----------------------------------------------------------------------
# abstract.tcl
# Partition LEF and timing view of one corner
# ----------------------------------------------------------------------

# The view writer would count the port drivers into every arc, so the
# constraints are read without their set_driving_cell lines.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}

set ::clock_tree_built 1
set ::env(START_DB) $::env(BUILD_DIR)/final.odb
source $::env(FLOW_DIR)/read_design.tcl

rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

# Extracted wires of the routed partition
read_spef $::env(BUILD_DIR)/final.spef

set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(TOP)_$corner $::env(BUILD_DIR)/$::env(TOP)_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$::env(TOP).lef
}
