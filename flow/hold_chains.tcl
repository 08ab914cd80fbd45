# ----------------------------------------------------------------------
# hold_chains.tcl
# Hold buffer chains merged into fewer delay cells
# ----------------------------------------------------------------------

# Hold repair pads a path a little at each stage, so many paths end up
# behind two to five small hold cells in series. Each such chain is
# replaced by one or two of the level's hold cells, the smallest in area
# whose hold slack through the chain is no lower in any scene and whose
# setup slack at the slow corner stays above the setup margin and the worst
# setup slack, or where it already was below, no lower. The repair names
# its buffers holdN.
#
# The pass runs on estimated wires only, after the tree and global route
# repairs. A merged net loses its extracted parasitics, and merging after
# detailed routing cost 4.5 ps of setup slack at SS once routed again.

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

proc hold_chain_pins {inst} {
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

# Loads of a net, drivers left out
proc hold_chain_loads {net} {
    lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [continue] : $term}}
}

# Series of repair buffers in which each link net feeds the next buffer
# alone, first to last
proc hold_chains {block} {
    set buffers {}
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            lassign [hold_chain_pins $inst] input output
            if {$input ne {} && $output ne {} && [$input getNet] ne "NULL" && [$output getNet] ne "NULL"} {
                dict set buffers [$inst getName] $inst
            }
        }
    }
    set next {}
    set linked {}
    dict for {name inst} $buffers {
        set net [[lindex [hold_chain_pins $inst] 1] getNet]
        set loads [hold_chain_loads $net]
        if {[llength $loads] != 1 || [$net getBTerms] ne {}} {
            continue
        }
        set follower [[lindex $loads 0] getInst]
        if {[dict exists $buffers [$follower getName]]} {
            dict set next $name $follower
            dict set linked [$follower getName] 1
        }
    }
    set chains {}
    dict for {name inst} $buffers {
        if {[dict exists $linked $name] || ![dict exists $next $name]} {
            continue
        }
        set chain [list $inst]
        while {[dict exists $next [[lindex $chain end] getName]]} {
            lappend chain [dict get $next [[lindex $chain end] getName]]
        }
        lappend chains $chain
    }
    return $chains
}

# ----------------------------------------------------------------------
# Slack through a chain
# ----------------------------------------------------------------------

proc hold_chain_slack {pin scene min_max} {
    set paths [find_timing_paths -through $pin -path_delay $min_max -scene $scene \
                   -group_path_count 1 -sort_by_slack]
    if {$paths eq {}} {
        return {}
    }
    return [get_property [lindex $paths 0] slack]
}

# Hold slack in every scene, then setup slack at the slow corner
proc hold_chain_slacks {inst} {
    set pin [get_pins [$inst getName]/[[[lindex [hold_chain_pins $inst] 1] getMTerm] getName]]
    set slacks {}
    foreach scene [sta::scenes] {
        lappend slacks [hold_chain_slack $pin [$scene name] min]
    }
    lappend slacks [hold_chain_slack $pin slow max]
    return $slacks
}

# A merge keeps every hold slack through the chain and leaves its setup
# slack above the floor, or no lower where it already stood below it
proc hold_chain_kept {before after setup_floor} {
    set setup_before [lindex $before end]
    set setup_after [lindex $after end]
    foreach old [lrange $before 0 end-1] new [lrange $after 0 end-1] {
        if {$old ne {} && ($new eq {} || $new < $old)} {
            return 0
        }
    }
    if {$setup_before ne {} && ($setup_after eq {} || $setup_after < min($setup_before, $setup_floor))} {
        return 0
    }
    return 1
}

proc hold_chain_setup_wns {} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq "slow"} {
            return [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        }
    }
    error "merge_hold_chains: no slow scene"
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

# Connections and cell of each buffer, to put a chain back as it was
proc hold_chain_record {chain} {
    set record {}
    foreach inst $chain {
        lassign [hold_chain_pins $inst] input output
        lappend record [list $inst [$inst getMaster] $input [$input getNet] $output [$output getNet]]
    }
    return $record
}

proc hold_chain_restore {record} {
    foreach entry $record {
        lassign $entry inst master input input_net output output_net
        $input disconnect
        $output disconnect
    }
    foreach entry $record {
        lassign $entry inst master input input_net output output_net
        $inst swapMaster $master
        $input connect $input_net
        $output connect $output_net
    }
}

# The first buffer takes the first new cell and the last the second; the
# buffers between are cut off and their nets left empty
proc hold_chain_replace {record masters} {
    set first [lindex $record 0]
    set last [lindex $record end]
    lassign $first first_inst - - - first_output first_net
    lassign $last last_inst - last_input - last_output last_net
    foreach entry [lrange $record 1 end-1] {
        lassign $entry inst master input input_net output output_net
        $input disconnect
        $output disconnect
    }
    $first_inst swapMaster [lindex $masters 0]
    if {[llength $masters] == 1} {
        $last_input disconnect
        $last_output disconnect
        $first_output disconnect
        $first_output connect $last_net
        return [lrange $record 1 end]
    }
    $last_inst swapMaster [lindex $masters 1]
    $last_input disconnect
    $last_input connect $first_net
    return [lrange $record 1 end-1]
}

# ----------------------------------------------------------------------
# Pass
# ----------------------------------------------------------------------

# Hold cells of the level by area, and every pair of them
proc hold_chain_choices {pattern} {
    set cells {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match $pattern [$master getName]]} {
                lappend cells [list [expr {[$master getWidth] * [$master getHeight]}] $master]
            }
        }
    }
    set cells [lsort -integer -index 0 $cells]
    set choices [lmap cell $cells {list [lindex $cell 0] [list [lindex $cell 1]]}]
    set pairs {}
    foreach first $cells {
        foreach second $cells {
            lappend pairs [list [expr {[lindex $first 0] + [lindex $second 0]}] \
                [list [lindex $first 1] [lindex $second 1]]]
        }
    }
    return [concat $choices [lsort -integer -index 0 $pairs]]
}

proc merge_hold_chains {block pattern setup_margin} {
    set started [clock milliseconds]
    set choices [hold_chain_choices $pattern]
    if {$choices eq {}} {
        error "merge_hold_chains: no cell matches $pattern"
    }
    set dbu [$block getDbUnitsPerMicron]
    set chains [hold_chains $block]

    # The setup margin, or the worst setup slack where that is higher, so
    # that no merge makes the worst path worse
    set setup_floor [expr {max($setup_margin, [hold_chain_setup_wns])}]
    set merged 0
    set removed 0
    set empty_nets {}
    set saved 0.0
    foreach chain $chains {
        set record [hold_chain_record $chain]
        set before [hold_chain_slacks [lindex $chain end]]
        set area_before 0
        foreach inst $chain {
            incr area_before [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        }
        foreach choice $choices {
            lassign $choice area masters
            if {[llength $masters] >= [llength $chain] || $area >= $area_before} {
                continue
            }
            set cut [hold_chain_replace $record $masters]
            if {[hold_chain_kept $before [hold_chain_slacks [lindex $chain 0]] $setup_floor]} {
                foreach entry $cut {
                    lappend empty_nets [lindex $entry 3] [lindex $entry 5]
                    odb::dbInst_destroy [lindex $entry 0]
                }
                incr merged
                incr removed [llength $cut]
                set saved [expr {$saved + double($area_before - $area) / $dbu / $dbu}]
                break
            }
            hold_chain_restore $record
        }
    }

    # Link nets of the merged chains are left without pins
    foreach net [lsort -unique $empty_nets] {
        if {[$net getITerms] eq {} && [$net getBTerms] eq {}} {
            odb::dbNet_destroy $net
        }
    }
    puts [format "merge_hold_chains: %d of %d chains merged, %d buffers removed, %.3f um2 saved, setup floor %.1f ps, %.1f s" \
        $merged [llength $chains] $removed $saved $setup_floor [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# The level's merge after a repair on estimated wires, where it asks for one
proc merge_level_hold_chains {} {
    if {[info exists ::env(HOLD_CHAINS)] && $::env(HOLD_CHAINS) eq "merge"
        && [info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne ""} {
        merge_hold_chains [ord::get_db_block] $::env(HOLD_CELLS) $::env(SETUP_MARGIN)
    }
}
