# ----------------------------------------------------------------------
# report_timing.tcl
# Setup slack by clock, with the worst paths
# ----------------------------------------------------------------------

proc report_level_timing {file} {
    set out [open $file w]
    puts $out [format "%-14s %10s %12s %10s" clock wns_ps tns_ps failing]
    set summary {}
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock]
    }
    foreach clock [lsort $clocks] {
        set ends [find_timing_paths -path_group $clock -group_path_count 100000 -sort_by_slack]
        if {$ends eq {}} {
            continue
        }
        set worst [get_property [lindex $ends 0] slack]
        set total 0.0
        set failing 0
        foreach end $ends {
            set slack [get_property $end slack]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        puts $out [format "%-14s %10.1f %12.1f %10d" $clock $worst $total $failing]
        lappend summary $clock
    }
    puts $out ""
    close $out
    foreach clock $summary {
        report_checks -path_group $clock -group_path_count 5 -format end >> $file
        report_checks -path_group $clock -group_path_count 5 -fields {fanout} -digits 1 >> $file
    }
    report_tns >> $file
    report_wns >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    puts [exec head -[expr {[llength $summary] + 1}] $file]
}

# Worst setup and hold slack of each loaded corner
proc report_level_corners {file} {
    set out [open $file a]
    puts $out [format "%-10s %10s %10s" corner setup_ps hold_ps]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set setup [sta::format_time [sta::worst_slack_scene $scene max] 1]
        set hold  [sta::format_time [sta::worst_slack_scene $scene min] 1]
        puts $out [format "%-10s %10s %10s" $corner $setup $hold]
    }
    puts $out ""
    close $out
}

# Mean, earliest and latest clock arrival at the registers of each clock
proc report_level_clocks {file} {
    set out [open $file w]
    puts $out [format "%-12s %-8s %8s %10s %10s %10s %10s" clock corner sinks mean_ps min_ps max_ps spread_ps]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set times [dict values $pins]
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $out [format "%-12s %-8s %8d %10.1f %10.1f %10.1f %10.1f" $clock $corner \
                [llength $times] $mean $low $high [expr {$high - $low}]]
        }
    }
    puts $out ""
    close $out
    report_clock_skew -setup >> $file
    report_clock_skew -hold >> $file
    puts [exec cat $file]
}

# Hold slack of every endpoint in each loaded scene, with its start and
# clocks, for the repair margin measurements
proc report_hold_endpoints {file} {
    file mkdir [file dirname $file]
    set out [open $file w]
    puts $out [join {scene endpoint startpoint launch capture slack_ps} \t]
    foreach scene [sta::scenes] {
        set name [$scene name]
        set paths [find_timing_paths -path_delay min -scene $name -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path $paths {
            set launch [get_property $path startpoint_clock]
            set capture [get_property $path endpoint_clock]
            puts $out [join [list $name [get_full_name [get_property $path endpoint]] \
                [get_full_name [get_property $path startpoint]] \
                [expr {$launch eq {} ? "-" : [get_name $launch]}] \
                [expr {$capture eq {} ? "-" : [get_name $capture]}] \
                [format %.2f [get_property $path slack]]] \t]
        }
    }
    close $out
}
