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

set block [ord::get_db_block]

# Mean arrival at SS of the registers behind each bypass mux, the gated
# and ungated ones apart
proc branch_means {block} {
    estimate_parasitics -placement
    set arrivals [lindex [::clock_arrival::sinks scan_clk] 1]
    set sums {}
    dict for {pin time} $arrivals {
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL"} {
            continue
        }
        set branch [clock_branch [$term getNet]]
        if {$branch ne {}} {
            dict lappend sums $branch $time
        }
    }
    set means {}
    dict for {branch times} $sums {
        dict set means $branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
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
