# ----------------------------------------------------------------------
# handoff_tables.tcl
# Clock, slack and endpoint tables of a hand-off session
# ----------------------------------------------------------------------

# Name, period, edges, kind and source pins of every clock
proc write_clock_table {file} {
    set table [open $file w]
    foreach clock [all_clocks] {
        lassign [$clock waveform] rise fall
        set sources [lsort [lmap pin [get_property $clock sources] {get_full_name $pin}]]
        puts $table [join [list [get_name $clock] [format %.4f [get_property $clock period]] \
            [format %.4f [expr {$rise * 1e12}]] [format %.4f [expr {$fall * 1e12}]] \
            [$clock is_generated] [$clock is_propagated] [join $sources " "]] \t]
    }
    close $table
}

# Worst slack, failing and timed endpoints of each path group, and the
# number of endpoints that any group times
proc write_slack_table {file count_file} {
    set table [open $file w]
    set constrained [dict create]
    foreach {check min_max} {setup max hold min} {
        set groups {}
        foreach end [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
            lappend groups [$end path_group_name]
        }
        foreach group [lsort -unique $groups] {
            set ends [find_timing_paths -path_group $group -path_delay $min_max -group_path_count 100000000 \
                          -endpoint_path_count 1 -sort_by_slack]
            set failing 0
            foreach end $ends {
                if {[get_property $end slack] < 0} {
                    incr failing
                }
                dict set constrained [get_full_name [get_property $end endpoint]] 1
            }
            puts $table [join [list $group $check [format %.2f [get_property [lindex $ends 0] slack]] \
                $failing [llength $ends]] \t]
        }
    }
    close $table

    set count [open $count_file w]
    puts $count [dict size $constrained]
    close $count
}
