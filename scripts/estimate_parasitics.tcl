# ----------------------------------------------------------------------
# estimate_parasitics.tcl
# Netlist and wire parasitics of an unfinished layout
# ----------------------------------------------------------------------

read_db $::env(ESTIMATE_DB)
foreach lib $::env(ESTIMATE_LIBS) {
    read_liberty $lib
}

# Wire models as the layout flow sets them, with the level's estimates
# from the extraction rules where it takes them
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(LAYOUT_SETUP)] && $::env(LAYOUT_SETUP) ne ""} {
    source $::env(LAYOUT_SETUP)
}

switch $::env(ESTIMATE_FROM) {
    routing {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $::env(ESTIMATE_SPEF)
    }
    global_routing {
        estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)
    }
    default {
        estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
    }
}
write_verilog $::env(ESTIMATE_NETLIST)
puts "estimate_parasitics: written to $::env(ESTIMATE_SPEF)"
