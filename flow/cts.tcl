# ----------------------------------------------------------------------
# cts.tcl
# Clock tree, constraints again and repair
# ----------------------------------------------------------------------

set ::env(START_DB) $::env(BUILD_DIR)/place.odb
source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/hold_chains.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The kit's clock wire estimate is about 51 ohm/um, while the tree runs on
# M4 and M5 at about 20. A level whose estimates follow the extraction
# rules keeps those.
if {![info exists ::estimates_from_rules]} {
    set_wire_rc -clock -layer M5
}

set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_max_slew    45
set cts_max_skew    40
source $::env(LEVEL_DIR)/cts.tcl

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -max_slew $cts_max_slew -max_skew $cts_max_skew {*}$cts_extra_args

if {[info commands level_after_tree] ne {}} {
    level_after_tree $block
}
detailed_placement

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which the
# constraints find only once the tree is built.
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------
# Repair at the slow and fast corners
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold cts
merge_level_hold_chains
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_hold_endpoints $::env(BUILD_DIR)/reports/hold_endpoints/cts_after.tsv
report_level_timing $::env(BUILD_DIR)/reports/cts_timing.txt
report_level_corners $::env(BUILD_DIR)/reports/cts_timing.txt
report_level_clocks $::env(BUILD_DIR)/reports/cts_clocks.txt

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db $::env(BUILD_DIR)/cts.odb
