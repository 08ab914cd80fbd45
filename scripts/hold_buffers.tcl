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
if {$spef eq {}} {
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

proc worst_path {pin scene min_max} {
    set paths [find_timing_paths -through $pin -path_delay $min_max -scene $scene -group_path_count 1]
    if {$paths eq {}} {
        return {- - - - - - -}
    }
    set path [lindex $paths 0]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    return [concat [format %.2f [get_property $path slack]] \
        [path_end [get_property $path startpoint]] [path_end [get_property $path endpoint]] \
        [expr {$launch eq {} ? "-" : [get_name $launch]}] [expr {$capture eq {} ? "-" : [get_name $capture]}]]
}

set pattern $::env(HOLD_NAME_PATTERN)
set table [open $::env(HOLD_TABLE) w]
set heading {name master origin area driver loads}
foreach scene $hold_scenes {
    foreach field {slack start start_cell end end_cell launch capture} {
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
