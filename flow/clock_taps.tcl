# ----------------------------------------------------------------------
# clock_taps.tcl
# Offset clock taps for crossing registers
# ----------------------------------------------------------------------

# Stage delays at SS measured on the placed trees with the M5 clock wire
# estimate: a BUFx4 in a chain and a BUFx8 driving one group of registers.
set ::tap_stage_delay 40.0
set ::tap_last_delay  45.0
set ::tap_stage_cell  BUFx4_ASAP7_75t_R
set ::tap_last_cell   BUFx8_ASAP7_75t_R
set ::tap_group_size  24

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

# Mean of early and late clock arrival at a pin at the slow corner, from
# the clock's rising edge
proc tap_arrival {pin_name clock} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin_name]]
    set head "([get_name [get_clocks $clock]] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock_taps: no $clock arrival at $pin_name"
    }
    return [expr {($early + $late) / 2}]
}

# Edge-triggered registers on timed register-to-register paths between
# two different clocks, launching or capturing, as {instance clock}
proc crossing_registers {clocks} {
    set found [dict create]
    foreach launch $clocks {
        foreach capture $clocks {
            if {$launch eq $capture} {
                continue
            }
            set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 \
                -unique_paths_to_endpoint]
            foreach path $paths {
                if {[get_property [get_property $path startpoint] is_port]
                    || [get_property [get_property $path endpoint] is_port]} {
                    continue
                }
                foreach {role clock} [list startpoint $launch endpoint $capture] {
                    set pin [get_property $path $role]
                    set cell [$pin instance]
                    set master [get_full_name [get_property $cell liberty_cell]]
                    if {![string match *DF* $master]} {
                        continue
                    }
                    dict set found [get_full_name $cell] $clock
                }
            }
        }
    }
    return $found
}

# Driver term of a net, or empty for a port net
proc tap_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return {}
}

# Clock nets from a register's leaf up through tree buffers, as far as a
# clock gate, mux or port
#
# A level may name nets in ::tap_stop_nets above which no tap starts, such
# as the point where a divider copy leaves a trunk: a register below it
# then keeps the trunk in common with that copy's registers.
proc tap_upstream {inst} {
    set net [[$inst findITerm CLK] getNet]
    set nets [list $net]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[info exists ::tap_stop_nets] && [lsearch -exact $::tap_stop_nets [$net getName]] >= 0} {
            break
        }
        set driver [tap_driver $net]
        if {$driver eq {}} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match CLKBUF* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        lappend nets $net
    }
    return $nets
}

# Arrival at a net's sinks, taken at its driver's output or at the port
proc tap_net_arrival {net clock} {
    set driver [tap_driver $net]
    if {$driver eq {}} {
        set port [lindex [$net getBTerms] 0]
        return [tap_arrival_port [$port getName] $clock]
    }
    return [tap_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $clock]
}

proc tap_arrival_port {port clock} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_ports $port]]
    set head "([get_name [get_clocks $clock]] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return 0.0
    }
    return [expr {($early + $late) / 2}]
}

# Mean clock arrival of a group of registers at SS
proc tap_mean {insts clock} {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [tap_arrival "[$inst getName]/CLK" $clock]}]
    }
    return [expr {$sum / [llength $insts]}]
}

# ----------------------------------------------------------------------
# Building
# ----------------------------------------------------------------------

# A chain of stage buffers from a tree net to a last buffer that drives
# the group; returns the chain's instances
proc tap_build {block name source insts stages} {
    set db [ord::get_db]
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    set x [expr {$x / [llength $insts]}]
    set y [expr {$y / [llength $insts]}]

    # The chain starts beside the source's driver, so that the tree above
    # sees one short stub, and steps towards the group.
    set driver [tap_driver $source]
    if {$driver ne {}} {
        lassign [[$driver getInst] getLocation] start_x start_y
    } else {
        set start_x $x
        set start_y $y
        set pin [lindex [[lindex [$source getBTerms] 0] getBPins] 0]
        if {$pin ne {}} {
            set box [$pin getBBox]
            set start_x [$box xMin]
            set start_y [$box yMin]
        }
    }
    set final_x $x
    set final_y $y

    set net $source
    set built {}
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set share [expr {$stages == 0 ? 1.0 : double($stage) / $stages}]
        set x [expr {round($start_x + $share * ($final_x - $start_x))}]
        set y [expr {round($start_y + $share * ($final_y - $start_y))}]
        set cell [expr {$stage == $stages ? $::tap_last_cell : $::tap_stage_cell}]
        set buffer [odb::dbInst_create $block [$db findMaster $cell] ${name}_$stage]
        set out [odb::dbNet_create $block ${name}_net_$stage]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend built $buffer
        set net $out
    }
    foreach inst $insts {
        set term [$inst findITerm CLK]
        $term disconnect
        $term connect $net
    }
    return $built
}

# Take the chain off again and return the registers to a net
proc tap_remove {built insts net} {
    foreach inst $insts {
        set term [$inst findITerm CLK]
        $term disconnect
        $term connect $net
    }
    foreach buffer [lreverse $built] {
        set out [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
    }
}

# Registers of one clock moved to a tap that reaches them at the target
# arrival at SS. The source is the tree net, common to the whole group,
# from which a chain of stage buffers comes closest to the target; the
# chain is corrected once by a stage from the arrival it gives.
proc tap_group {block name insts clock target} {
    set common {}
    foreach inst $insts {
        set nets [lmap net [tap_upstream $inst] {$net getName}]
        if {$common eq {}} {
            set common $nets
        } else {
            set common [lmap net $common {expr {$net in $nets ? $net : [continue]}}]
        }
    }
    if {$common eq {}} {
        error "clock_taps: $name has no common clock net"
    }

    # Sources across the die from the group would string the chain over
    # the partitions, so a level that sets a reach passes them by while a
    # nearer one serves
    set reach [expr {[info exists ::tap_reach] ? $::tap_reach : 1e9}]
    set group_x [expr {[tcl::mathop::+ {*}[lmap inst $insts {lindex [$inst getLocation] 0}]] / [llength $insts]}]
    set near [lmap net_name $common {
        set driver [tap_driver [$block findNet $net_name]]
        expr {$driver ne {} && abs([lindex [[$driver getInst] getLocation] 0] - $group_x) > $reach
              ? [continue] : $net_name}
    }]
    if {$near ne {}} {
        set common $near
    }

    # A level may price the way from the source to the group, in ps per
    # um, which a chain of few stages does not hide
    set wire [expr {[info exists ::tap_wire_delay] ? $::tap_wire_delay : 0.0}]
    set group_y [expr {[tcl::mathop::+ {*}[lmap inst $insts {lindex [$inst getLocation] 1}]] / [llength $insts]}]
    set dbu [$block getDbUnitsPerMicron]

    set best {}
    foreach net_name $common {
        set net [$block findNet $net_name]
        set arrival [tap_net_arrival $net $clock]
        set driver [tap_driver $net]
        if {$driver ne {} && $wire > 0} {
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set arrival [expr {$arrival + $wire * (abs($driver_x - $group_x) + abs($driver_y - $group_y)) / $dbu}]
        }
        set stages [expr {max(0, round(($target - $arrival - $::tap_last_delay) / $::tap_stage_delay))}]
        set error [expr {abs($arrival + $stages * $::tap_stage_delay + $::tap_last_delay - $target)}]
        if {$best eq {} || $error < [lindex $best 0]} {
            set best [list $error $net $stages $arrival]
        }
    }
    lassign $best error source stages arrival
    set homes [lmap inst $insts {[$inst findITerm CLK] getNet}]

    set built [tap_build $block $name $source $insts $stages]
    estimate_parasitics -placement
    set mean [tap_mean $insts $clock]
    set step [expr {max(-$stages, round(($target - $mean) / $::tap_stage_delay))}]
    if {$step != 0} {
        foreach inst $insts home $homes {
            set term [$inst findITerm CLK]
            $term disconnect
            $term connect $home
        }
        foreach buffer [lreverse $built] {
            set out [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $out
        }
        incr stages $step
        set built [tap_build $block $name $source $insts $stages]
        estimate_parasitics -placement
        set mean [tap_mean $insts $clock]
    }
    puts [format "clock_taps: %-28s %3d registers on %s at %.1f ps + %d stages: %.1f ps (target %.1f)" \
        $name [llength $insts] [$source getName] $arrival $stages $mean $target]
    set ::tap_groups($name) [list $source $insts $clock $target $stages $built $homes]
    return $mean
}

# Registers split into groups of neighbours of at most the group size
proc tap_clusters {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend keyed [list $x $y $inst]
    }
    set sorted [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
    set groups {}
    set count [expr {int(ceil([llength $sorted] / double($::tap_group_size)))}]
    set size [expr {int(ceil([llength $sorted] / double(max(1, $count))))}]
    for {set start 0} {$start < [llength $sorted]} {incr start $size} {
        lappend groups [lrange $sorted $start [expr {$start + $size - 1}]]
    }
    return $groups
}

# ----------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------

# Driver location of a net, or its first port pin
proc tap_source_point {net} {
    set driver [tap_driver $net]
    if {$driver ne {}} {
        return [[$driver getInst] getLocation]
    }
    set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    set box [$pin getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Centre of a list of instance terms
proc tap_centre {terms} {
    set x 0
    set y 0
    foreach term $terms {
        set box [$term getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]]
}

# A chain of stage buffers from a net to a last buffer that drives the
# given terms, stepping from the source towards the terms' centre
proc tap_chain {block name source terms stages {last_cell {}}} {
    set db [ord::get_db]
    if {$last_cell eq {}} {
        set last_cell $::tap_last_cell
    }
    lassign [tap_source_point $source] start_x start_y
    lassign [tap_centre $terms] final_x final_y
    set net $source
    set built {}
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set share [expr {$stages == 0 ? 1.0 : double($stage) / $stages}]
        set cell [expr {$stage == $stages ? $last_cell : $::tap_stage_cell}]
        set buffer [odb::dbInst_create $block [$db findMaster $cell] ${name}_$stage]
        set out [odb::dbNet_create $block ${name}_net_$stage]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $buffer setLocation [expr {round($start_x + $share * ($final_x - $start_x))}] \
            [expr {round($start_y + $share * ($final_y - $start_y))}]
        $buffer setPlacementStatus PLACED
        lappend built $buffer
        set net $out
    }
    foreach term $terms {
        $term disconnect
        $term connect $net
    }
    return [list $built $net]
}

proc tap_unchain {built terms source} {
    foreach term $terms {
        $term disconnect
        $term connect $source
    }
    foreach buffer [lreverse $built] {
        set out [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
    }
}

# Chain whose terms, measured by the given command, land at the target at
# SS; stages from the source's arrival, then corrected by the measured
# error. Where even a lone buffer lands late, the terms stay on the
# source. Returns the net that drives the terms.
proc tap_chain_to {block name source terms target clock measure {last_cell {}}} {
    set arrival [tap_net_arrival $source $clock]
    set stages [expr {max(0, round(($target - $arrival - $::tap_last_delay) / $::tap_stage_delay))}]
    lassign [tap_chain $block $name $source $terms $stages $last_cell] built end
    estimate_parasitics -placement
    set value [{*}$measure]
    for {set round 0} {$round < 3} {incr round} {
        set next [expr {max(0, $stages + round(($target - $value) / $::tap_stage_delay))}]
        if {$next == $stages} {
            break
        }
        tap_unchain $built $terms $source
        set stages $next
        lassign [tap_chain $block $name $source $terms $stages $last_cell] built end
        estimate_parasitics -placement
        set value [{*}$measure]
    }
    set label "$stages stages"
    if {$stages == 0 && $value - $target > $::tap_last_delay / 2} {
        tap_unchain $built $terms $source
        set end $source
        estimate_parasitics -placement
        set value [{*}$measure]
        set label "no chain"
    }
    puts [format "clock_taps: %-28s %3d terms from %s at %.1f ps, %s: %.1f ps (target %.1f)" \
        $name [llength $terms] [$source getName] $arrival $label $value $target]
    if {$label ne "no chain"} {
        set ::tap_chains($name) [list $source $terms $target $clock $measure $last_cell $stages $built]
    }
    return $end
}

# Every chain and group measured again once all are built, since each
# loads the nets above the others, and moved by the stages it is off.
# Other groups may hang on a chain's nets, so a chain gains or loses
# stages just ahead of its last cell and the nets above stay.
proc tap_bypass {buffer} {
    set in [[$buffer findITerm A] getNet]
    set out [[$buffer findITerm Y] getNet]
    foreach term [$out getITerms] {
        if {![$term isOutputSignal]} {
            $term disconnect
            $term connect $in
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
}

proc tap_insert {block name last} {
    set base $name
    for {set index 0} {[$block findInst $name] ne "NULL"} {incr index} {
        set name ${base}_$index
    }
    set in [[$last findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::tap_stage_cell] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $in
    [$buffer findITerm Y] connect $out
    [$last findITerm A] disconnect
    [$last findITerm A] connect $out
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The last cell of a chain or group in the size that lands its measure
# nearest the target, for steps finer than a stage. A group's last cell
# drives up to 24 registers, so it keeps to the sizes that hold their clock
# slew under the 60 ps that sign-off allows at TT: a BUFx6f on 19 registers
# gave 60.3 ps.
set ::tap_chain_last_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                            BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set ::tap_group_last_cells {BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

proc tap_size_last {last target measure cells} {
    set db [ord::get_db]
    set best {}
    foreach cell $cells {
        $last swapMaster [$db findMaster $cell]
        estimate_parasitics -placement
        set error [expr {abs([{*}$measure] - $target)}]
        if {$best eq {} || $error < [lindex $best 0]} {
            set best [list $error $cell]
        }
    }
    $last swapMaster [$db findMaster [lindex $best 1]]
    estimate_parasitics -placement
}

proc tap_retune {block} {
    foreach name [lsort [array names ::tap_chains]] {
        lassign $::tap_chains($name) source terms target clock measure last_cell stages built
        set first [{*}$measure]
        set last [lindex $built end]
        set stage_cells [lrange $built 0 end-1]
        set count $stages
        set value $first
        for {set round 0} {$round < 3} {incr round} {
            set next [expr {max(0, $count + round(($target - $value) / $::tap_stage_delay))}]
            if {$next == $count} {
                break
            }
            for {} {$count > $next} {incr count -1} {
                tap_bypass [lindex $stage_cells end]
                set stage_cells [lrange $stage_cells 0 end-1]
            }
            for {} {$count < $next} {incr count} {
                lappend stage_cells [tap_insert $block ${name}_extra_$count $last]
            }
            estimate_parasitics -placement
            set value [{*}$measure]
        }
        tap_size_last $last $target $measure $::tap_chain_last_cells
        set ::tap_chains($name) [list $source $terms $target $clock $measure $last_cell $count \
            [concat $stage_cells [list $last]]]
        puts [format "tap_retune: %-28s %.1f ps with %d stages, now %d and %s: %.1f ps (target %.1f)" \
            $name $first $stages $count [[$last getMaster] getName] [{*}$measure] $target]
    }
    foreach name [lsort -dictionary [array names ::tap_groups]] {
        lassign $::tap_groups($name) source insts clock target stages built homes
        set first [tap_mean $insts $clock]
        set mean $first
        set count $stages

        # A chain retuned above may have bypassed the net the group started
        # from, and moved the group up to the net before it
        set source [[[lindex $built 0] findITerm A] getNet]
        set best [list [expr {abs($mean - $target)}] $count $source]
        for {set round 0} {$round < 4} {incr round} {
            set wanted [expr {$count + round(($target - $mean) / $::tap_stage_delay)}]
            set source [[[lindex $built 0] findITerm A] getNet]

            # Late with no stage left: the chain starts a tree level higher
            if {$wanted < 0} {
                set driver [tap_driver $source]
                if {$driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]]
                    || ([info exists ::tap_stop_nets] && [lsearch -exact $::tap_stop_nets [$source getName]] >= 0)} {
                    break
                }
                tap_remove $built $insts $source
                set source [[[$driver getInst] findITerm A] getNet]
                set wanted [expr {max(0, round(($target - [tap_net_arrival $source $clock] - $::tap_last_delay) \
                    / $::tap_stage_delay))}]
                set built [tap_build $block $name $source $insts $wanted]
                set count $wanted
                estimate_parasitics -placement
                set mean [tap_mean $insts $clock]
                if {abs($mean - $target) < [lindex $best 0]} {
                    set best [list [expr {abs($mean - $target)}] $count $source]
                }
                continue
            }
            set next [expr {max(0, $wanted)}]
            if {$next == $count} {
                break
            }
            tap_remove $built $insts $source
            set built [tap_build $block $name $source $insts $next]
            set count $next
            estimate_parasitics -placement
            set mean [tap_mean $insts $clock]
            if {abs($mean - $target) < [lindex $best 0]} {
                set best [list [expr {abs($mean - $target)}] $count $source]
            }
        }

        # Two counts a stage apart can straddle the target, and the rounds
        # then end on either: the group keeps the closer one
        lassign $best - best_count best_source
        if {$best_count != $count || $best_source ne [[[lindex $built 0] findITerm A] getNet]} {
            tap_remove $built $insts [[[lindex $built 0] findITerm A] getNet]
            set source $best_source
            set built [tap_build $block $name $source $insts $best_count]
            set count $best_count
            estimate_parasitics -placement
        }
        tap_size_last [lindex $built end] $target [list tap_mean $insts $clock] $::tap_group_last_cells

        # The stage ahead of the last cell takes a size of its own for the
        # rest, finer than a stage
        if {[llength $built] > 1} {
            tap_size_last [lindex $built end-1] $target [list tap_mean $insts $clock] $::tap_chain_last_cells
        }
        set ::tap_groups($name) [list $source $insts $clock $target $count $built $homes]
        puts [format "tap_retune: %-28s %.1f ps with %d stages, now %d: %.1f ps (target %.1f)" \
            $name $first $stages $count [tap_mean $insts $clock] $target]
    }
}

# Two-level spine from a net to four macro clock pins: a buffer at their
# centre, and one at the centre of each pair by height
proc tap_spine {block name source terms cell} {
    set db [ord::get_db]
    set keyed [lmap term $terms {list [lindex [[$term getInst] getLocation] 1] $term}]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set pairs [list [lrange $sorted 0 1] [lrange $sorted 2 end]]

    set centre [odb::dbInst_create $block [$db findMaster $cell] ${name}_centre]
    set centre_net [odb::dbNet_create $block ${name}_centre_net]
    $centre_net setSigType CLOCK
    [$centre findITerm A] connect $source
    [$centre findITerm Y] connect $centre_net
    lassign [tap_centre $terms] x y
    $centre setLocation $x $y
    $centre setPlacementStatus PLACED

    set index 0
    foreach pair $pairs {
        set buffer [odb::dbInst_create $block [$db findMaster $cell] ${name}_$index]
        set net [odb::dbNet_create $block ${name}_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $centre_net
        [$buffer findITerm Y] connect $net
        lassign [tap_centre $pair] px py
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED
        foreach term $pair {
            $term disconnect
            $term connect $net
        }
        incr index
    }
}

# Registers on paths between two different clocks
proc offset_registers {} {
    crossing_registers [lmap clock [all_clocks] {get_name $clock}]
}

# Mean arrival at a list of instance terms
proc mean_pin_arrival {terms clock} {
    set sum 0.0
    foreach term $terms {
        set sum [expr {$sum + [tap_arrival "[[$term getInst] getName]/[[$term getMTerm] getName]" $clock]}]
    }
    return [expr {$sum / [llength $terms]}]
}

# Mean arrival of register clock pins, less those since moved to a
# crossing tap, which keep a budget of their own
proc pins_mean {pins clock} {
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    foreach pin $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        set driver [tap_driver [[$inst findITerm CLK] getNet]]
        if {$driver ne {} && [string match crossing_tap_* [[$driver getInst] getName]]} {
            continue
        }
        set sum [expr {$sum + [tap_arrival $pin $clock]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# ----------------------------------------------------------------------
# Chains and groups kept between stages
# ----------------------------------------------------------------------

# Object handles written as names: an instance term as INSTANCE/PIN, an
# instance or a net by its name
proc tap_names {values} {
    lmap value $values {
        if {[llength $value] > 1} {
            tap_names $value
        } elseif {[string match *_p_odb__dbITerm $value]} {
            string cat [[$value getInst] getName] / [[$value getMTerm] getName]
        } elseif {[string match *_p_odb__dbInst $value] || [string match *_p_odb__dbNet $value]} {
            $value getName
        } else {
            set value
        }
    }
}

proc tap_term {name} {
    set at [string last / $name]
    [[ord::get_db_block] findInst [string range $name 0 [expr {$at - 1}]]] findITerm [string range $name [expr {$at + 1}] end]
}

proc tap_save {file} {
    set out [open $file w]
    puts $out "# Clock chains and tap groups of the clock tree stage, written by tap_save"
    if {[info exists ::tap_stop_nets]} {
        puts $out [list set ::tap_stop_nets $::tap_stop_nets]
    }
    foreach name [lsort [array names ::tap_chains]] {
        lassign $::tap_chains($name) source terms target clock measure last_cell stages built
        set measure [concat [lindex $measure 0] [tap_names [lrange $measure 1 end]]]
        puts $out [list tap_restore_chain $name [$source getName] [tap_names $terms] $target $clock $measure \
            $last_cell $stages [tap_names $built]]
    }
    foreach name [lsort -dictionary [array names ::tap_groups]] {
        lassign $::tap_groups($name) source insts clock target stages built homes
        puts $out [list tap_restore_group $name [$source getName] [tap_names $insts] $clock $target $stages \
            [tap_names $built]]
    }
    close $out
}

proc tap_restore_chain {name source terms target clock measure last_cell stages built} {
    set block [ord::get_db_block]
    # Term lists in a measure are taken back to terms
    set args [lmap value [lrange $measure 1 end] {
        expr {[llength $value] > 1 && [string first / [lindex $value 0]] > 0 && [lindex $measure 0] eq "mean_pin_arrival"
              ? [lmap term $value {tap_term $term}] : $value}
    }]
    set ::tap_chains($name) [list [$block findNet $source] [lmap term $terms {tap_term $term}] $target $clock \
        [concat [lindex $measure 0] $args] $last_cell $stages [lmap inst $built {$block findInst $inst}]]
}

proc tap_restore_group {name source insts clock target stages built} {
    set block [ord::get_db_block]
    set objects [lmap inst $insts {$block findInst $inst}]
    set ::tap_groups($name) [list [$block findNet $source] $objects $clock $target $stages \
        [lmap inst $built {$block findInst $inst}] {}]
}
