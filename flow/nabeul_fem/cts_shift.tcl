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

# Mean arrival at SS of the ungated registers behind each bypass mux
proc branch_means {block} {
    estimate_parasitics -placement
    set arrivals [lindex [::clock_arrival::sinks scan_clk] 1]
    set sums {}
    dict for {pin time} $arrivals {
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL"} {
            continue
        }
        set head [clock_head [$term getNet]]
        dict lappend sums $head $time
    }
    set means {}
    dict for {head times} $sums {
        dict set means $head [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

set fast_mux u_clock_reset.u_fast_mux.u_cell
foreach mux {u_clock_reset.u_half_mux.u_cell u_clock_reset.u_quarter_mux.u_cell} {
    set added 0
    while {$added < 40} {
        set means [branch_means $block]
        set gap [expr {[dict get $means $fast_mux] - [dict get $means $mux]}]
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

detailed_placement
check_placement -verbose
write_db $::env(BUILD_DIR)/cts.odb
