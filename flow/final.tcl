# ----------------------------------------------------------------------
# final.tcl
# Fill, extraction, final reports and hand-off files
# ----------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(START_DB) $::env(BUILD_DIR)/route.odb
source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/report_timing.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Every row gap is filled, decaps first, so that the wells run unbroken.
# Each threshold flavour has its own implant, so a gap takes fill of the
# flavour beside it.
set fill_masters {}
foreach flavour {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend fill_masters DECAPx${size}_ASAP7_75t_$flavour
    }
    lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Checks of the routed layout
# ----------------------------------------------------------------------

detailed_route -check_only -output_drc $::env(BUILD_DIR)/reports/final_drc.rpt
check_antennas
check_supply $block

# ----------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------

write_db  $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}

# Port delays count from a register's clock arrival, which the timer
# keeps from the estimated wires until the constraints are read again
read_constraints

# A level's clock ECO on the extracted database swaps cells for flavours of
# the same footprint, so the wires and their parasitics stand
if {[file exists $::env(LEVEL_DIR)/eco.tcl]} {
    source $::env(LEVEL_DIR)/eco.tcl
    level_eco $block
    write_db  $::env(BUILD_DIR)/final.odb
    write_def $::env(BUILD_DIR)/final.def
    write_verilog $::env(BUILD_DIR)/final.v
}

set report $::env(BUILD_DIR)/reports/final_timing.txt
report_level_timing $report
report_level_corners $report
report_level_clocks $::env(BUILD_DIR)/reports/final_clocks.txt
report_design_area >> $report
