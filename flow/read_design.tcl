# ----------------------------------------------------------------------
# read_design.tcl
# Kit views, design and constraints of one level
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/checks.tcl

# ----------------------------------------------------------------------
# Views and design
# ----------------------------------------------------------------------

if {[info exists ::env(START_DB)]} {
    read_db $::env(START_DB)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}
# Repair sessions load the slow and fast corners together. Every other
# session loads one corner: slow unless a view of another is written.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        set upper [string toupper $corner]
        foreach lib [concat $::env(${upper}_LIBS) $::env(MACRO_LIBS_$upper)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    set corner_libs $::env(SLOW_LIBS)
    set macro_libs  $::env(MACRO_LIBS)
    if {[info exists ::env(CORNER_LIBS)]} {
        set corner_libs $::env(CORNER_LIBS)
        set macro_libs  $::env(CORNER_MACRO_LIBS)
    }
    foreach lib [concat $corner_libs $macro_libs] {
        read_liberty $lib
    }
}
if {![info exists ::env(START_DB)]} {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

source $::env(PLAN_TCL)

# ----------------------------------------------------------------------
# Wires and cells
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The kit leaves M8 and M9 without resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01

set_dont_use $::env(DONT_USE)

# Hold repair to the stage's margin. It may take the kit's hold buffers
# where a level frees them, since each gives several times a buffer's
# delay for its area. A level whose pin paths keep a larger margin has
# those repaired first, with the paths between registers set aside; the
# pins of hardened blocks and banks may take a margin of their own. A
# partition's paths
# from and to its crossing registers and lockup latches may take a margin
# of their own, since the top sets the skew between its two clock pins
# and neither level times them whole.
set ::hold_modes {}
set ::hold_repair_options {}

# Crossing registers and lockup latches of a partition, whose paths take
# a margin of their own where a level names one
proc hold_crossing_registers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match scan_lockup_* $name]} {
            dict set found $name 1
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        foreach term [[$clock getNet] getITerms] {
            if {[$term isOutputSignal] && [string match crossing_tap_* [[$term getInst] getName]]} {
                dict set found $name 1
            }
        }
    }
    return $found
}

# One repair pass at a margin, with the given register paths set aside
proc repair_hold_pass {margin aside} {
    set modes [expr {$::hold_modes eq {} ? {{}} : $::hold_modes}]
    foreach mode $modes {
        if {$mode ne {}} {
            set_mode $mode
        }
        foreach {from to} $aside {
            set_false_path -hold -from $from -to $to
        }
    }
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    foreach mode $modes {
        if {$mode ne {}} {
            set_mode $mode
        }
        foreach {from to} $aside {
            unset_path_exceptions -hold -from $from -to $to
        }
    }
    if {$::hold_modes ne {}} {
        set_mode [lindex $::hold_modes 0]
    }
}

proc repair_hold {stage} {
    set margin $::env(HOLD_MARGIN_[string toupper $stage])
    set cells [expr {[info exists ::env(HOLD_CELLS)] ? $::env(HOLD_CELLS) : ""}]
    if {$cells ne ""} {
        unset_dont_use $cells
    }
    set upper [string toupper $stage]
    set boundary [expr {[info exists ::env(BOUNDARY_HOLD_MARGIN_$upper)] ? $::env(BOUNDARY_HOLD_MARGIN_$upper) : ""}]
    set crossing [expr {[info exists ::env(CROSSING_HOLD_MARGIN_$upper)] ? $::env(CROSSING_HOLD_MARGIN_$upper) : ""}]
    if {$crossing ne "" && $crossing > $margin} {
        set guarded [hold_crossing_registers]
        set inner {}
        set matched 0
        foreach register [all_registers] {
            if {[dict exists $guarded [string map {\\ {}} [get_full_name $register]]]} {
                incr matched
            } else {
                lappend inner $register
            }
        }
        if {$matched != [dict size $guarded]} {
            error "repair_hold: $matched of [dict size $guarded] crossing registers and latches found by the timer"
        }
        puts "repair_hold: $matched crossing registers and lockup latches at $crossing ps"
        repair_hold_pass $crossing [list $inner $inner [all_inputs] [all_registers] [all_registers] [all_outputs]]
    }
    set block [expr {[info exists ::env(BLOCK_HOLD_MARGIN_$upper)] ? $::env(BLOCK_HOLD_MARGIN_$upper) : ""}]
    if {$block ne "" && $block > $margin} {
        set blocks {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                dict set blocks [string map {\\ {}} [$inst getName]] 1
            }
        }
        set registers [lmap register [all_registers] {
            expr {[dict exists $blocks [string map {\\ {}} [get_full_name $register]]] ? [continue] : $register}
        }]
        repair_hold_pass $block [list $registers $registers [all_inputs] [all_registers] [all_registers] [all_outputs]]
    }
    if {$boundary ne "" && $boundary > $margin} {
        repair_hold_pass $boundary [list [all_registers] [all_registers]]
    }
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    if {$cells ne ""} {
        set_dont_use $cells
    }
}

# Layout tool settings of the level, kept in tools/
if {[info exists ::env(LAYOUT_SETUP)] && $::env(LAYOUT_SETUP) ne ""} {
    source $::env(LAYOUT_SETUP)
}
if {[info exists ::env(START_DB)]} {
    set_routing_layers -signal $plan_signal_layers -clock $plan_signal_layers
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Exceptions name registers, so the floorplan reads the constraints only
# once the scan swap has rebuilt them.
proc read_constraints {} {
    read_sdc_strict $::env(FLOW_SDC)
}
if {[info exists ::env(START_DB)]} {
    read_constraints
}
