# ----------------------------------------------------------------------
# hold_trim.tcl
# Hold buffers that the repairs left above their margins, taken out
# ----------------------------------------------------------------------

# Each stage's hold repair pads a path up to that stage's margin, and the
# later stages move the clocks and wires under it. A buffer put in at the
# tree stage or at global route can thus leave its paths well above the
# margins of the last repair on the extracted wires: at the top of run 155,
# 78 of 1,719 buffers could each go with every path through it still above
# its class margin. After the repair on the extracted wires, each repair
# buffer (holdN) is timed in every scene, through its output, for the
# worst path to each of up to 200 endpoints. It is taken out where every
# such path keeps, less the buffer's own delay on it, its class margin of
# that repair plus a guard: ports' paths the boundary margin, paths at a
# partition's or bank's pins the block margin, paths at a crossing
# register or lockup latch the crossing margin, and the rest the stage's
# margin. Buffers are taken in name order, and the timing is brought up to
# date after each, so that a chain loses only what its paths can spare.

set ::hold_trim_guard 1.0
set ::hold_trim_paths 200

proc hold_trim_instance {pin} {
    string map {\\ {}} [get_full_name [get_property $pin instance]]
}

proc hold_trim_margin {path margins blocks crossing} {
    set ends [list [get_property $path startpoint] [get_property $path endpoint]]
    foreach pin $ends {
        if {[get_property $pin is_port]} {
            return [dict get $margins port]
        }
    }
    foreach pin $ends {
        if {[dict exists $blocks [hold_trim_instance $pin]]} {
            return [dict get $margins block]
        }
    }
    foreach pin $ends {
        if {[dict exists $crossing [hold_trim_instance $pin]]} {
            return [dict get $margins crossing]
        }
    }
    return [dict get $margins other]
}

# Least room over the paths through a buffer's output in every scene: the
# path's hold slack less the buffer's delay on it less its class margin.
# Empty where a scene times no path through it.
proc hold_trim_room {input output margins blocks crossing} {
    set room {}
    set in_name [get_full_name $input]
    set out_name [get_full_name $output]
    foreach scene [sta::scenes] {
        set paths [find_timing_paths -through $output -path_delay min -scene [$scene name] \
                       -group_path_count $::hold_trim_paths -endpoint_path_count 1]
        foreach path $paths {
            set at_in {}
            set at_out {}
            foreach point [get_property $path points] {
                set name [get_full_name [get_property $point pin]]
                if {$name eq $in_name} {
                    set at_in [get_property $point arrival]
                } elseif {$name eq $out_name} {
                    set at_out [get_property $point arrival]
                }
            }
            if {$at_in eq {} || $at_out eq {}} {
                return {}
            }
            set value [expr {[get_property $path slack] - ($at_out - $at_in)
                             - [hold_trim_margin $path $margins $blocks $crossing]}]
            if {$room eq {} || $value < $room} {
                set room $value
            }
        }
    }
    return $room
}

proc hold_trim {margins} {
    set block [ord::get_db_block]
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set blocks [string map {\\ {}} [$inst getName]] 1
        }
    }
    set crossing [hold_crossing_registers]
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    set removed 0
    foreach name [lsort -dictionary $names] {
        set inst [$block findInst $name]
        set input {}
        set output {}
        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} {
                continue
            }
            if {[$term isOutputSignal]} {
                set output [get_pins $name/[[$term getMTerm] getName]]
            } elseif {[$term isInputSignal]} {
                set input [get_pins $name/[[$term getMTerm] getName]]
            }
        }
        if {$input eq {} || $output eq {}} {
            continue
        }
        set room [hold_trim_room $input $output $margins $blocks $crossing]
        if {$room eq {} || $room < $::hold_trim_guard} {
            continue
        }
        remove_buffers [list $name]
        incr removed
    }
    puts "hold_trim: $removed of [llength $names] repair buffers taken out"
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# Each repair pads a path with a cell of its own, so a path padded at two
# stages ends behind a chain of cells (239 more cells than chains at the
# top of run 155). After the trim, each chain of two or more repair
# buffers is replaced by fewer of the level's hold cells, the first choice
# by count and then by area whose paths all keep their class margin plus
# the guard in every scene, and whose setup slack at the slow corner stays
# no lower than before or than the floor. The merge on estimated wires
# (hold_chains.tcl) keeps every slack instead, and runs before this
# repair.

# Least room over the paths through a pin as they are timed now
proc hold_trim_room_now {output margins blocks crossing} {
    set room {}
    foreach scene [sta::scenes] {
        set paths [find_timing_paths -through $output -path_delay min -scene [$scene name] \
                       -group_path_count $::hold_trim_paths -endpoint_path_count 1]
        foreach path $paths {
            set value [expr {[get_property $path slack] - [hold_trim_margin $path $margins $blocks $crossing]}]
            if {$room eq {} || $value < $room} {
                set room $value
            }
        }
    }
    return $room
}

proc hold_trim_output {inst} {
    get_pins [$inst getName]/[[[lindex [hold_chain_pins $inst] 1] getMTerm] getName]
}

proc hold_trim_chains {margins pattern setup_margin} {
    set block [ord::get_db_block]
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set blocks [string map {\\ {}} [$inst getName]] 1
        }
    }
    set crossing [hold_crossing_registers]
    set choices [hold_chain_choices $pattern]
    if {$choices eq {}} {
        error "hold_trim_chains: no cell matches $pattern"
    }
    set setup_floor [expr {max($setup_margin, [hold_chain_setup_wns])}]
    set chains [hold_chains $block]
    set merged 0
    set removed 0
    set empty_nets {}
    foreach chain $chains {
        if {[llength $chain] < 2} {
            continue
        }
        set record [hold_chain_record $chain]
        set setup_before [hold_chain_slack [hold_trim_output [lindex $chain end]] slow max]
        set choices_by_count [lsort -command {apply {{a b} {
            expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $choices]
        foreach choice $choices_by_count {
            lassign $choice area masters
            if {[llength $masters] >= [llength $chain]} {
                continue
            }
            set cut [hold_chain_replace $record $masters]
            set output [hold_trim_output [lindex $chain 0]]
            set room [hold_trim_room_now $output $margins $blocks $crossing]
            set setup [hold_chain_slack $output slow max]
            if {$room ne {} && $room >= $::hold_trim_guard
                && ($setup_before eq {} || ($setup ne {} && $setup >= min($setup_before, $setup_floor)))} {
                foreach entry $cut {
                    lappend empty_nets [lindex $entry 3] [lindex $entry 5]
                    odb::dbInst_destroy [lindex $entry 0]
                }
                incr merged
                incr removed [llength $cut]
                break
            }
            hold_chain_restore $record
        }
    }
    foreach net [lsort -unique $empty_nets] {
        if {[$net getITerms] eq {} && [$net getBTerms] eq {}} {
            odb::dbNet_destroy $net
        }
    }
    puts "hold_trim_chains: $merged of [llength $chains] chains replaced by fewer cells, $removed buffers removed"
}
