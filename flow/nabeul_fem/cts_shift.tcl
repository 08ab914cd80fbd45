# ----------------------------------------------------------------------
# cts_shift.tcl
# Scan clock delay ahead of the divided branches
# ----------------------------------------------------------------------

# In shift the bypass muxes feed scan_clk straight into the divided
# trees, which miss the root delay and the divider that the clk_fast tree
# is balanced against. A buffer chain on each mux's scan_clk input gives
# that time back, so that every branch reaches its registers together in
# shift as in functional mode. Functional timing does not pass the chains.

set ::clock_tree_built 1
set ::env(START_DB) $::env(BUILD_DIR)/cts.odb
source $::env(FLOW_DIR)/read_design.tcl
source $::env(LEVEL_DIR)/clock_head.tcl

# Mean of early and late arrival of a clock at a pin
proc pin_arrival {pin_name clock} {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin_name]]
    set head "([get_name [get_clocks $clock]] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "cts_shift: no $clock arrival at $pin_name"
    }
    return [expr {($early + $late) / 2}]
}

set block [ord::get_db_block]

# The partition's own insertion and register count behind each clock pin
# at SS, from its routed layout. In shift scan_clk reaches the partition's
# registers through the same trees from these pins.
proc partition_clock {clock} {
    set file [open $::env(PARTITION_CLOCKS)]
    set text [read $file]
    close $file
    foreach line [split $text \n] {
        if {[lindex $line 0] eq $clock && [lindex $line 1] eq "slow"} {
            return [list [lindex $line 3] [lindex $line 2]]
        }
    }
    error "cts_shift: no $clock insertion in $::env(PARTITION_CLOCKS)"
}

# Mean arrival at SS of the registers behind each bypass mux, the gated
# and ungated ones apart. A partition's clock pin stands for its registers:
# its arrival plus the partition's insertion, once for each register, so
# that the west divided branch is balanced on the partitions' clk_half
# registers and not on the few of the west channel.
proc branch_means {block} {
    estimate_parasitics -placement
    set arrivals [lindex [::clock_arrival::sinks scan_clk] 1]
    set sums {}
    set counts {}
    dict for {pin time} $arrivals {
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL" || [[[$term getInst] getMaster] getName] eq "tributary"} {
            continue
        }
        set branch [clock_branch [$term getNet]]
        if {$branch ne {}} {
            dict set sums $branch [expr {[dict exists $sums $branch] ? [dict get $sums $branch] + $time : $time}]
            dict incr counts $branch
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "tributary"} {
            continue
        }
        foreach {pin clock} {clk_fast clk_fast clk_half clk_half} {
            set term [$inst findITerm $pin]
            set branch [clock_branch [$term getNet]]
            if {$branch eq {}} {
                continue
            }
            lassign [partition_clock $clock] insertion registers
            set time [expr {[pin_arrival [$inst getName]/$pin scan_clk] + $insertion}]
            set sum [expr {[dict exists $sums $branch] ? [dict get $sums $branch] : 0.0}]
            dict set sums $branch [expr {$sum + $registers * $time}]
            dict incr counts $branch $registers
        }
    }
    set means {}
    dict for {branch sum} $sums {
        dict set means $branch [expr {$sum / [dict get $counts $branch]}]
    }
    return $means
}

# Earliest of the gated and ungated means behind a mux
proc earliest_mean {means mux} {
    set earliest {}
    foreach gated {0 1} {
        if {[dict exists $means [list $mux $gated]]} {
            set mean [dict get $means [list $mux $gated]]
            if {$earliest eq {} || $mean < $earliest} {
                set earliest $mean
            }
        }
    }
    return $earliest
}

# Both dividers, clock_reset's and the strip's copy, have a bypass mux on
# each divided branch.
#
# Shift hold missed into the fit engine's registers, which sit behind a
# clock gate on the clk_quarter branch. Each divided branch is therefore
# brought up to the clk_fast branch by the earlier of its gated and
# ungated groups, not by the ungated group alone.
set fast_mux u_clock_reset.u_fast_mux.u_cell
set divided_muxes {u_clock_reset.u_half_mux.u_cell u_clock_reset.u_quarter_mux.u_cell
                   u_strip_clocks.u_half_mux.u_cell u_strip_clocks.u_quarter_mux.u_cell}
foreach mux $divided_muxes {
    set added 0
    while {$added < 40} {
        set means [branch_means $block]
        foreach gated {0 1} {
            if {[dict exists $means [list $mux $gated]]} {
                puts [format "cts_shift: %s %s registers at %.1f ps" $mux [expr {$gated ? "gated" : "ungated"}] \
                          [dict get $means [list $mux $gated]]]
            }
        }
        set gap [expr {[dict get $means [list $fast_mux 0]] - [earliest_mean $means $mux]}]
        puts [format "cts_shift: %s lies %.1f ps ahead of the clk_fast branch" $mux $gap]
        if {$gap < 20} {
            break
        }
        set count [expr {max(1, int($gap / 40))}]
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -load_pins [list $mux/B1] -buffer_cell BUFx4_ASAP7_75t_R \
                -buffer_name scan_clk_delay -net_name scan_clk_delay_net
            incr added
        }
    }
    puts "cts_shift: $added delay buffers ahead of $mux"
}

# ----------------------------------------------------------------------
# Chains kept out of repair
# ----------------------------------------------------------------------

# In functional mode scan_clk is a plain net, so the later repairs would
# buffer it and the chains again and undo the balance (250 ps on the
# clk_quarter chain). The nets and buffers from the port to each mux are
# left as they are.
set kept 0
foreach mux [list $fast_mux {*}$divided_muxes] {
    set net [[[$block findInst $mux] findITerm B1] getNet]
    while {$net ne "NULL"} {
        $net setDoNotTouch 1
        incr kept
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        $driver setDoNotTouch 1
        set net [[$driver findITerm A] getNet]
    }
}
puts "cts_shift: $kept scan_clk nets kept out of repair"

detailed_placement
check_placement -verbose
write_db $::env(BUILD_DIR)/cts.odb
