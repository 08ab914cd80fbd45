# ----------------------------------------------------------------------
# abstract.tcl
# Partition LEF and timing view of one corner
# ----------------------------------------------------------------------

# The constraints leave out the port drivers while views are written,
# because the view writer would add the driving cell to every arc.
set ::writing_views 1

set ::env(START_DB) $::env(BUILD_DIR)/place.odb
source $::env(FLOW_DIR)/read_design.tcl

estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(TOP)_$corner $::env(BUILD_DIR)/$::env(TOP)_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$::env(TOP).lef
}
