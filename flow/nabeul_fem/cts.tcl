# ----------------------------------------------------------------------
# cts.tcl
# Clock tree settings of the nabeul_fem top
# ----------------------------------------------------------------------

set cts_extra_args {}
source $::env(LEVEL_DIR)/clock_head.tcl
source $::env(FLOW_DIR)/clock_taps.tcl

# ----------------------------------------------------------------------
# Insertion budget
# ----------------------------------------------------------------------

# Mean arrival at SS from the clk_fast port. Both ends of a crossing
# between clk_fast and a divided clock meet between the two targets, and
# a divided register that launches into a port register comes earlier,
# so that the port register keeps its place at the clk_fast mean.
set ::budget_fast             595.0
set ::budget_divided          710.0
set ::budget_crossing_fast    650.0
set ::budget_crossing_divided 660.0
set ::budget_into_port        625.0

# The partition's own insertion from its pins, from its routed layout
proc partition_insertion {clock} {
    set file [open $::env(PARTITION_CLOCKS)]
    set text [read $file]
    close $file
    foreach line [split $text \n] {
        if {[lindex $line 0] eq $clock && [lindex $line 1] eq "slow"} {
            return [lindex $line 3]
        }
    }
    error "cts: no $clock insertion in $::env(PARTITION_CLOCKS)"
}

# ----------------------------------------------------------------------
# Sinks kept off the tree builder
# ----------------------------------------------------------------------

# The tree builder would put the banks and the partitions' clock pins on
# macro trees of their own. They are taken off here and hung on the trunk
# and the divided trees once those are built.
set ::bank_clock_pins {}
set ::partition_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_2p_64x64"} {
        set term [$inst findITerm clk]
        set root {}
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set root [[$other getInst] getName]
            }
        }
        lappend ::bank_clock_pins [list $inst $root]
        $term disconnect
    } elseif {$master eq "tributary"} {
        foreach pin {clk_fast clk_half} {
            set term [$inst findITerm $pin]
            dict lappend ::partition_pins $pin [list $term [$term getNet]]
            $term disconnect
        }
    }
}

# ----------------------------------------------------------------------
# Trunk and divided trees
# ----------------------------------------------------------------------

proc mean_pin_arrival {terms clock} {
    set sum 0.0
    foreach term $terms {
        set sum [expr {$sum + [tap_arrival "[[$term getInst] getName]/[[$term getMTerm] getName]" $clock]}]
    }
    return [expr {$sum / [llength $terms]}]
}

proc divider_arrival {} {
    tap_arrival [get_full_name [lindex [get_pins u_clock_reset.divider_half_q*/CLK] 0]] clk_fast
}

# Buffer inputs that the tree builder hung on a clock net
proc tree_roots {net} {
    set roots {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
            lappend roots $term
        }
    }
    return $roots
}

proc build_trunk {block} {
    set fast_terms [lmap entry [dict get $::partition_pins clk_fast] {lindex $entry 0}]
    set half_terms [lmap entry [dict get $::partition_pins clk_half] {lindex $entry 0}]
    set fast_root [lindex [dict get $::partition_pins clk_fast] 0 1]
    set half_root [lindex [dict get $::partition_pins clk_half] 0 1]
    set quarter_root [[[$block findInst u_clock_reset.u_quarter_mux.u_cell] findITerm Y] getNet]
    set partition_fast [partition_insertion clk_fast]
    set partition_half [partition_insertion clk_half]

    set fast_roots [tree_roots $fast_root]
    set half_roots [tree_roots $half_root]
    set quarter_roots [tree_roots $quarter_root]
    set dividers [lmap pin [get_pins u_clock_reset.divider_*_q*/CLK] {
        [$block findInst [get_full_name [$pin instance]]] findITerm CLK
    }]

    # Partitions' clk_half pins on a spine from the divided root. The
    # divider's delay to them then fixes where the divider is clocked.
    tap_spine $block clk_half_spine $half_root $half_terms BUFx12_ASAP7_75t_R
    estimate_parasitics -placement
    set divider_to_pins [expr {[mean_pin_arrival $half_terms clk_half] - [divider_arrival]}]
    set divider_target [expr {$::budget_divided - $partition_half - $divider_to_pins}]
    puts [format "cts: divider to partition clk_half pins %.1f ps, divider clocked at %.1f ps" \
        $divider_to_pins $divider_target]

    # Trunk: divider, partitions' clk_fast pins, then the top's own tree
    set divider_net [tap_chain_to $block trunk_divider $fast_root $dividers $divider_target clk_fast \
        divider_arrival]

    tap_spine $block clk_fast_spine $divider_net $fast_terms BUFx12_ASAP7_75t_R
    set spine [[$block findInst clk_fast_spine_centre] findITerm A]
    set spine_net [tap_chain_to $block trunk_partitions $divider_net [list $spine] \
        [expr {$::budget_fast - $partition_fast}] clk_fast [list mean_pin_arrival $fast_terms clk_fast]]

    tap_chain_to $block trunk_fast $spine_net $fast_roots $::budget_fast clk_fast \
        {mean_clock_arrival clk_fast slow} BUFx12_ASAP7_75t_R

    # The top's own divided trees, delayed to land with the partitions'
    tap_chain_to $block trunk_half $half_root $half_roots $::budget_divided clk_half \
        {mean_clock_arrival clk_half slow} BUFx12_ASAP7_75t_R
    tap_chain_to $block trunk_quarter $quarter_root $quarter_roots $::budget_divided clk_quarter \
        {mean_clock_arrival clk_quarter slow} BUFx12_ASAP7_75t_R
}

# ----------------------------------------------------------------------
# Crossing taps
# ----------------------------------------------------------------------

# Registers on port paths stay on the balanced leaves
proc port_registers {} {
    set found {}
    set inputs [lmap port [all_inputs] {
        expr {[sta::is_clock_src [sta::get_port_pin $port]] ? [continue] : $port}
    }]
    foreach pin [concat [all_fanout -from $inputs -endpoints_only -flat] \
                        [all_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {[get_property $pin is_port]} {
            continue
        }
        dict set found [get_full_name [$pin instance]] 1
    }
    return $found
}

# Divided registers that launch into a port register
proc into_port {ports} {
    set found {}
    foreach name [dict keys $ports] {
        set pins [get_pins -quiet $name/D]
        if {$pins eq {}} {
            continue
        }
        foreach pin [all_fanin -to $pins -startpoints_only -flat] {
            if {[get_property $pin is_port]} {
                continue
            }
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    return $found
}

proc build_crossing_taps {block} {
    set crossing [offset_registers]
    set ports [port_registers]
    set launchers [into_port $ports]
    set means {}
    set groups {}
    dict for {name clock} $crossing {
        set inst [$block findInst $name]
        if {$clock eq "clk_fast"} {
            if {[dict exists $ports $name]} {
                continue
            }
            set target $::budget_crossing_fast
        } elseif {[dict exists $launchers $name]} {
            set target $::budget_into_port
        } else {
            set target $::budget_crossing_divided
        }
        set head [[lindex [tap_upstream $inst] end] getName]
        dict lappend groups [list $clock $head $target] $inst
    }
    set index 0
    dict for {key insts} $groups {
        lassign $key clock head target
        foreach cluster [tap_clusters $insts] {
            tap_group $block crossing_tap_$index $cluster $clock $target
            incr index
        }
    }
}

# ----------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------

set ::bank_clock_buffer BUFx8_ASAP7_75t_R

# Each bank joins the nearest leaf of the top's ungated clk_half tree
# through a clock buffer of its own, fed from the leaf buffer's input, so
# that it sees its clock with the leaf's registers. Joined to the leaf net
# directly, its 20 fF pin at the end of the wire slowed the net past the
# bank's 320 ps limit.
proc hang_banks {block} {
    foreach entry $::bank_clock_pins {
        lassign $entry bank root
        set bank_x [[$bank getBBox] xMin]
        set bank_y [[$bank getBBox] yMin]
        set best {}
        set best_distance {}
        foreach inst [$block getInsts] {
            if {![string match {*DF*} [[$inst getMaster] getName]]} {
                continue
            }
            set clock_term [$inst findITerm CLK]
            if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $bank_x) + abs($y - $bank_y)}]
            if {$best ne {} && $distance >= $best_distance} {
                continue
            }
            if {[string match crossing_tap_* [[tap_driver [$clock_term getNet]] getInst] getName]]} {
                continue
            }
            if {[clock_head [$clock_term getNet]] ne $root} {
                continue
            }
            set best [$clock_term getNet]
            set best_distance $distance
        }
        if {$best eq {}} {
            error "cts: no ungated leaf behind $root for [$bank getName]"
        }
        set source $best
        foreach term [$best getITerms] {
            if {[$term isOutputSignal]} {
                set leaf_buffer [$term getInst]
                if {[string match BUF* [[$leaf_buffer getMaster] getName]]} {
                    set source [[$leaf_buffer findITerm A] getNet]
                }
            }
        }
        set name [string map {. _} [$bank getName]]_clock
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::bank_clock_buffer] ${name}_buffer]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        [$bank findITerm clk] connect $net
        lassign [$leaf_buffer getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "cts: [$bank getName] clock on [$net getName]"
    }
}

proc level_after_tree {block} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
    build_trunk $block
    build_crossing_taps $block
    hang_banks $block
    set ::clock_tree_built 0
}
