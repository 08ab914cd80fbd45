# ----------------------------------------------------------------------
# eco.tcl
# Clock ECO of the top on the routed, extracted database
# ----------------------------------------------------------------------

# A crossing register pair whose clock arrival difference at SS, as timed
# with on-chip variation, lies above the aim gets the clock buffer that
# drives its later register's leaf swapped to a faster threshold flavour of
# the same size, or, where that one is already the fastest, the buffer of
# its earlier register swapped to a slower one. Flavours share their footprint and pins, so the routing
# stands. A swap is kept only where it lowers the largest difference of the
# registers that the buffer clocks.

# The aim is 95 ps on the sign-off's extraction. The flow's own extraction
# reads the pairs up to 8.4 ps lower (97.3 against 88.9 ps on the stream
# input's pair in run 153; 97.5 against 91.6 ps in release 1.1), so the ECO
# aims 10 ps below.
set ::eco_aim_ps    85.0
set ::eco_rounds    8
set ::eco_flavours  {_R _L _SL}

# Early and late clock arrival of a register clock pin at SS
proc eco_clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    foreach clock {clk_fast clk_half clk_quarter} {
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            return [list $early $late]
        }
    }
    return {}
}

proc eco_clock_pin {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# Flops and banks; a bank's clock tap is a buffer like a register's leaf
proc eco_sequential {instance} {
    set cell [get_full_name [get_property $instance liberty_cell]]
    return [expr {[string match *DF* $cell] || [string match fakeram* $cell]}]
}

# Register pairs between two different clocks, with the difference signed
# as launch less capture, for the top's own flops and banks only
proc eco_crossings {} {
    set found {}
    set clocks {clk_fast clk_half clk_quarter}
    foreach launch $clocks {
        foreach capture $clocks {
            if {$launch eq $capture} {
                continue
            }
            foreach {min_max side} {max 1 min 0} {
                set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                              -path_delay $min_max -scene slow -group_path_count 100000 \
                              -endpoint_path_count 5]
                foreach end $ends {
                    set start [get_cells -quiet -of_objects [get_property $end startpoint]]
                    set stop [get_cells -quiet -of_objects [get_property $end endpoint]]
                    if {$start eq "" || $stop eq ""} {
                        continue
                    }
                    set launch_pin [eco_clock_pin $start]
                    set capture_pin [eco_clock_pin $stop]
                    if {$launch_pin eq "" || $capture_pin eq ""
                        || ![eco_sequential $start] || ![eco_sequential $stop]} {
                        continue
                    }
                    set arrival [eco_clock_arrival $launch_pin]
                    if {$arrival eq {}} {
                        continue
                    }
                    set launch_latency [lindex $arrival $side]
                    set difference [expr {$launch_latency - [$end target_clk_delay] * 1e12 - [$end check_crpr] * 1e12}]
                    lappend found [list $difference [get_full_name $launch_pin] [get_full_name $capture_pin]]
                }
            }
        }
    }
    return $found
}

proc eco_largest {crossings} {
    set largest 0.0
    foreach entry $crossings {
        set largest [expr {max($largest, abs([lindex $entry 0]))}]
    }
    return $largest
}

# Driver instance of a clock pin's net
proc eco_driver {pin_name} {
    set term [sta::sta_to_db_pin [get_pins $pin_name]]
    foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return {}
}

proc eco_flavour {master steps} {
    foreach {from to} $steps {
        if {[string match *_ASAP7_75t$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return {}
}

proc eco_faster {master} {
    eco_flavour $master {_R _L _L _SL}
}

proc eco_slower {master} {
    eco_flavour $master {_SL _L _L _R}
}

# ----------------------------------------------------------------------
# Chains and tap groups landed on the routed wires
# ----------------------------------------------------------------------

# The tree stage builds every clock chain and tap group to its target on
# the placement estimate, and global route retunes them on the same
# estimate. On the routed and extracted wires of run 141 they lay up to
# 15 ps away: the strip's clk_quarter trunk and its taps 12 to 20 ps late,
# fit_engine's gate 13 ps early, where a stage is 40 to 49 ps and two
# crossing registers of the strip may lie about 37 ps apart. Each chain and
# group is therefore measured again here, upstream ones first since they
# carry those hung below them, and its own cells, with any buffer that
# feeds it alone, are swapped to other threshold flavours of the same
# footprint one at a time, each time the swap that lands its measure
# nearest the target, until it lies within the tolerance. A chain or
# group whose landing takes a worst slack of either corner below the floor
# (or below its value before, where that is lower) is put back.
set ::eco_land_tolerance 3.0
set ::eco_land_cells     6
set ::eco_land_steps     8
set ::eco_land_floor     2.0

# Cells of a chain or group, named after it, from the driver of one of its
# loads upwards, upstream first; then the buffers above that drive only
# the first of them
proc eco_item_cells {name term} {
    set prefix ${name}_
    set cells {}
    set net [$term getNet]
    while {1} {
        set driver [tap_driver $net]
        if {$driver eq {}} {
            break
        }
        set inst [$driver getInst]
        if {![string equal -length [string length $prefix] $prefix [$inst getName]]} {
            break
        }
        set cells [linsert $cells 0 $inst]
        set net [[$inst findITerm A] getNet]
    }
    if {$cells eq {}} {
        return {}
    }
    for {set depth 0} {$depth < 2} {incr depth} {
        set loads 0
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} {
                incr loads
            }
        }
        set driver [tap_driver $net]
        if {$loads != 1 || $driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set cells [linsert $cells 0 [$driver getInst]]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $cells
}

proc eco_flavours_of {master} {
    foreach flavour $::eco_flavours {
        if {[string match *_ASAP7_75t$flavour $master]} {
            set base [string range $master 0 end-[string length $flavour]]
            set others {}
            foreach other $::eco_flavours {
                if {$other ne $flavour && [[ord::get_db] findMaster $base$other] ne "NULL"} {
                    lappend others $base$other
                }
            }
            return $others
        }
    }
    return {}
}

# Worst setup and hold slack of each corner, in ps
proc eco_worst {} {
    set worst {}
    foreach scene [sta::scenes] {
        foreach check {max min} {
            lappend worst [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
        }
    }
    return $worst
}

proc eco_land_item {name cells measure target} {
    set db [ord::get_db]
    set first [{*}$measure]
    set value $first
    set swaps {}
    set candidates [lrange $cells end-[expr {$::eco_land_cells - 1}] end]
    for {set step 0} {$step < $::eco_land_steps && abs($value - $target) > $::eco_land_tolerance} {incr step} {
        set best {}
        foreach cell $candidates {
            set master [[$cell getMaster] getName]
            foreach other [eco_flavours_of $master] {
                $cell swapMaster [$db findMaster $other]
                set trial [{*}$measure]
                $cell swapMaster [$db findMaster $master]
                set error [expr {abs($trial - $target)}]
                if {$best eq {} || $error < [lindex $best 0]} {
                    set best [list $error $cell $master $other $trial]
                }
            }
        }
        if {$best eq {} || [lindex $best 0] > abs($value - $target) - 0.3} {
            break
        }
        lassign $best - cell master other value
        $cell swapMaster [$db findMaster $other]
        lappend swaps [list $cell $master $other]
    }
    return [list $first $value $swaps]
}

proc eco_land {block} {
    source $::env(FLOW_DIR)/clock_taps.tcl
    source $::env(BUILD_DIR)/clock_taps.tcl
    set db [ord::get_db]

    # Items as {arrival-at-source name cells measure target}
    set items {}
    foreach name [array names ::tap_chains] {
        # The partitions' pin chains stay as built (tap_cells.tcl)
        if {[string match trunk_partition_* $name]} {
            continue
        }
        lassign $::tap_chains($name) source terms target clock measure
        set cells [eco_item_cells $name [lindex $terms 0]]
        if {$cells eq {}} {
            error "eco: the chain $name has no cells left"
        }
        set start [tap_net_arrival [[[lindex $cells 0] findITerm A] getNet] $clock]
        lappend items [list $start $name $cells $measure $target]
    }
    foreach name [array names ::tap_groups] {
        lassign $::tap_groups($name) source insts clock target
        set cells [eco_item_cells $name [[lindex $insts 0] findITerm CLK]]
        if {$cells eq {}} {
            error "eco: the tap group $name has no cells left"
        }
        set start [tap_net_arrival [[[lindex $cells 0] findITerm A] getNet] $clock]
        lappend items [list $start $name $cells [list tap_mean $insts $clock] $target]
    }

    set count 0
    foreach item [lsort -real -index 0 $items] {
        lassign $item start name cells measure target
        set before [eco_worst]
        lassign [eco_land_item $name $cells $measure $target] first value swaps
        if {$swaps eq {}} {
            puts [format "eco_land: %-40s %.1f ps (target %.1f), kept" $name $first $target]
            continue
        }
        set after [eco_worst]
        set fine 1
        foreach old $before new $after {
            if {$new < min($old, $::eco_land_floor)} {
                set fine 0
            }
        }
        if {!$fine} {
            foreach swap [lreverse $swaps] {
                lassign $swap cell master other
                $cell swapMaster [$db findMaster $master]
            }
            puts [format "eco_land: %-40s %.1f ps (target %.1f), %.1f ps put back: worst slacks %s against %s" \
                $name $first $target $value $after $before]
            continue
        }
        incr count [llength $swaps]
        puts [format "eco_land: %-40s %.1f ps (target %.1f), now %.1f ps: %s" $name $first $target $value \
            [join [lmap swap $swaps {string cat [[lindex $swap 0] getName] " " [lindex $swap 2]}] ", "]]
    }
    puts "eco_land: $count cells swapped"
}

proc level_eco {block} {
    set db [ord::get_db]
    eco_land $block
    set crossings [eco_crossings]
    set start [eco_largest $crossings]
    set swapped {}
    for {set round 0} {$round < $::eco_rounds} {incr round} {
        set drivers {}
        foreach entry $crossings {
            lassign $entry difference launch_pin capture_pin
            if {abs($difference) <= $::eco_aim_ps} {
                continue
            }
            set late [expr {$difference > 0 ? $launch_pin : $capture_pin}]
            set early [expr {$difference > 0 ? $capture_pin : $launch_pin}]
            set driver [eco_driver $late]
            if {$driver ne {} && [string match BUF* [[$driver getMaster] getName]]
                && [eco_faster [[$driver getMaster] getName]] ne {}} {
                dict set drivers [$driver getName] [list $driver faster]
                continue
            }
            set driver [eco_driver $early]
            if {$driver ne {} && [string match BUF* [[$driver getMaster] getName]]} {
                dict set drivers [$driver getName] [list $driver slower]
            }
        }
        if {$drivers eq {}} {
            break
        }
        set before [eco_largest $crossings]
        set changed 0
        dict for {name entry} $drivers {
            lassign $entry driver direction
            set master [[$driver getMaster] getName]
            set flavour [eco_$direction $master]
            if {$flavour eq {}} {
                continue
            }
            $driver swapMaster [$db findMaster $flavour]
            set after [eco_crossings]
            if {[eco_largest $after] < $before} {
                set crossings $after
                set before [eco_largest $after]
                lappend swapped "$name $master -> $flavour"
                incr changed
            } else {
                $driver swapMaster [$db findMaster $master]
            }
        }
        puts [format "eco: round %d, %d clock buffers swapped, largest difference %.1f ps" $round $changed $before]
        if {$changed == 0} {
            break
        }
    }
    set crossings [eco_crossings]
    puts [format "eco: largest crossing difference at SS %.1f ps before, %.1f ps after, aim %.1f ps" \
        $start [eco_largest $crossings] $::eco_aim_ps]
    foreach line $swapped {
        puts "eco: $line"
    }
}
