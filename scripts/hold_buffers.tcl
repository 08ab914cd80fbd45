# ----------------------------------------------------------------------
# hold_buffers.tcl
# Hold repair buffers and the paths they serve
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_design.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Wires and modes
# ----------------------------------------------------------------------

set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
if {$spef ne {}} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# A level with a shift mode is timed in both, since the repair pads hold
# in each. Naming the first mode drops the constraints read so far.
set hold_scenes $::env(CORNERS)
if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne {}} {
    set_mode func
    read_constraints
    set parasitics {}
    if {$spef ne {}} {
        read_spef -name extracted $spef
        set parasitics [list -spef extracted]
    }
    set_mode shift
    define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS_SLOW)] {*}$parasitics
    define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS_FAST)] {*}$parasitics
    read_sdc_strict $::env(SHIFT_SDC)
    set_mode func
    lappend hold_scenes shift_slow shift_fast
}
# Without parasitics, clock wires are estimated on M5 as the tree stage
# estimates them, so that a database from before its repair times as the
# repair saw it
if {$spef eq {}} {
    if {![info exists ::estimates_from_rules]} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
}

# Port delays count from the registers' clock arrival on these wires
read_constraints

if {[info exists ::env(HOLD_EDIT)] && $::env(HOLD_EDIT) ne {}} {
    source $::env(HOLD_EDIT)
}

# ----------------------------------------------------------------------
# Buffers of the repair
# ----------------------------------------------------------------------

proc cell_terms {inst} {
    set input {}
    set output {}
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$term isOutputSignal]} {
            set output $term
        } elseif {[$term isInputSignal]} {
            set input $term
        }
    }
    return [list $input $output]
}

proc net_driver {net} {
    if {$net eq "NULL"} {
        return -
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [[$term getInst] getName]
        }
    }
    foreach term [$net getBTerms] {
        return [$term getName]
    }
    return -
}

# Pin or port at one end of a path, with the cell behind it
proc path_end {pin} {
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne {}} {
        return [list $name port]
    }
    return [list $name [get_property [get_cells -of_objects $pin] ref_name]]
}

# ----------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------

# Clock gate above a clock pin, through tree buffers and inverters, or
# free where the walk ends at a port, a divider or a mux
set ::branch_of [dict create]
proc branch_gate {term} {
    set net [$term getNet]
    set walked {}
    while {$net ne "NULL"} {
        set key [$net getName]
        if {[dict exists $::branch_of $key]} {
            set gate [dict get $::branch_of $key]
            break
        }
        lappend walked $key
        if {[llength $walked] > 64} {
            error "hold_buffers: no clock root within 64 stages above [[$term getInst] getName]"
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq {}} {
            set gate free
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [string map {\\ {}} [$inst getName]]
            break
        }
        if {![regexp {^(BUF|CLKBUF|INV|HB)} $master]} {
            set gate free
            break
        }
        lassign [cell_terms $inst] input output
        set net [$input getNet]
    }
    if {$net eq "NULL"} {
        set gate free
    }
    foreach key $walked {
        dict set ::branch_of $key $gate
    }
    return $gate
}

# Gate above the clock pin of the cell behind a path end that the clock
# reaches; a port, or a cell that no timed clock reaches, gives -
proc end_gate {cell clock} {
    if {$cell eq {} || $clock eq {}} {
        return -
    }
    foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        if {[lsearch -exact [lmap each [get_property $pin clocks] {get_name $each}] [get_name $clock]] < 0} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        return [branch_gate [$inst findITerm [get_property $pin lib_pin_name]]]
    }
    return -
}

proc path_cell {pin} {
    if {[get_property $pin is_port]} {
        return {}
    }
    return [get_cells -of_objects $pin]
}

proc worst_path {pin scene min_max} {
    set paths [find_timing_paths -through $pin -path_delay $min_max -scene $scene -group_path_count 1]
    if {$paths eq {}} {
        return {- - - - - - - - -}
    }
    set path [lindex $paths 0]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    return [concat [format %.2f [get_property $path slack]] [path_end $start] [path_end $end] \
        [expr {$launch eq {} ? "-" : [get_name $launch]}] [expr {$capture eq {} ? "-" : [get_name $capture]}] \
        [end_gate [path_cell $start] $launch] [end_gate [path_cell $end] $capture]]
}

# ----------------------------------------------------------------------
# Worst hold paths
# ----------------------------------------------------------------------

# Written as the timer reports them, with both clock paths in full, at
# the fast corner of the functional mode
if {[info exists ::env(HOLD_PATHS)] && $::env(HOLD_PATHS) ne {}} {
    set limit {}
    if {[info exists ::env(HOLD_PATH_SLACK)] && $::env(HOLD_PATH_SLACK) ne {}} {
        set limit [list -slack_max $::env(HOLD_PATH_SLACK)]
    }
    with_output_to_variable text [list report_checks -path_delay min -scene fast \
        -group_path_count $::env(HOLD_PATH_COUNT) -endpoint_path_count 1 -sort_by_slack {*}$limit \
        -format full_clock_expanded -digits 2]
    set out [open $::env(HOLD_PATHS) w]
    puts -nonewline $out $text
    close $out
    puts "hold_buffers: [regexp -all -line {^Startpoint:} $text] paths written to $::env(HOLD_PATHS)"
}

set pattern $::env(HOLD_NAME_PATTERN)
set table [open $::env(HOLD_TABLE) w]
set heading {name master origin area driver loads}
foreach scene $hold_scenes {
    foreach field {slack start start_cell end end_cell launch capture start_gate end_gate} {
        lappend heading ${scene}:$field
    }
}
puts $table [join [concat $heading setup_slack] \t]

set dbu [$block getDbUnitsPerMicron]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set repaired [regexp -- $pattern $name]
    if {!$repaired && ![string match $::env(HOLD_CELL_PATTERN) [$master getName]]} {
        continue
    }
    lassign [cell_terms $inst] input output
    if {$input eq {} || $output eq {}} {
        error "hold_buffers: $name ([$master getName]) has no input or no output pin"
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set loads 0
    if {[$output getNet] ne "NULL"} {
        set loads [llength [lmap term [[$output getNet] getITerms] {expr {[$term isOutputSignal] ? [continue] : $term}}]]
    }
    set pin [get_pins $name/[[$output getMTerm] getName]]
    set row [list $name [$master getName] [expr {$repaired ? "repair" : "other"}] [format %.5f $area] \
        [net_driver [$input getNet]] $loads]
    foreach scene $hold_scenes {
        lappend row {*}[worst_path $pin $scene min]
    }
    lappend row [lindex [worst_path $pin slow max] 0]
    puts $table [join $row \t]
    incr count
}
close $table
puts "hold_buffers: $count cells written to $::env(HOLD_TABLE)"
