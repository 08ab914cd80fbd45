# ----------------------------------------------------------------------
# flat_timing.tcl
# Flat timing session of both levels, one mode and corner
# ----------------------------------------------------------------------

set out_dir        $::env(FLAT_OUT)
set partitions     $::env(FLAT_PARTITIONS)
set tasks          $::env(FLAT_TASKS)
set path_count     $::env(FLAT_PATH_COUNT)
set endpoint_paths $::env(FLAT_ENDPOINT_PATHS)
file mkdir $out_dir

# ----------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------

# The partition enters as its netlist, so its own timing view is never
# read. The banks enter by their Liberty.
foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_MACRO_LIBS)] {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

foreach instance $partitions {
    if {[get_cells -quiet $instance] eq ""} {
        error "no partition instance $instance in $::env(FLAT_TOP)"
    }
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# Drivers without parasitics that have loads. Unloaded outputs (adder
# carries, spare outputs) are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing [open $out_dir/unannotated.tsv w]
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        continue
    }
    set loads 0
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input"} {
            incr loads
        }
    }
    if {$loads > 0} {
        puts $missing "$name\t$loads"
    }
}
close $missing

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The constraints propagate the clocks once both levels have a tree
set ::clock_tree_built $::env(FLAT_CLOCKS_BUILT)
read_sdc $::env(FLAT_SDC)

# The output loads set after the parasitics are timed only once these are
# read again
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

set clocks [open $out_dir/clocks.tsv w]
foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    puts $clocks [format "%s\t%.3f\t%.3f\t%.3f\t%d" [get_name $clock] [get_property $clock period] \
        [expr {$rise * 1e12}] [expr {$fall * 1e12}] [$clock is_propagated]]
}
close $clocks

# ----------------------------------------------------------------------
# Shared reading of path ends
# ----------------------------------------------------------------------

proc clock_pin {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# Active edge of every register clock pin, by clock
set active_edge {}
foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    foreach edge {rise fall} time [list $rise $fall] {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            dict set active_edge [get_full_name $pin] [list [get_name $clock] $edge [expr {$time * 1e12}]]
        }
    }
}
set latch_pins {}
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set latch_pins [get_full_name $pin] 1
}

# Latency of a register's active edge, early or late, at its clock pin.
# A latch can launch while it is open, after its edge, so it has none.
proc register_latency {pin min_max} {
    global active_edge latch_pins
    set instance [get_cells -quiet -of_objects $pin]
    if {$instance eq ""} {
        return ""
    }
    set clock_pin [clock_pin $instance]
    if {$clock_pin eq ""} {
        return ""
    }
    set name [get_full_name $clock_pin]
    if {![dict exists $active_edge $name] || [dict exists $latch_pins $name]} {
        return ""
    }
    lassign [dict get $active_edge $name] clock edge time
    set arrival [get_property $clock_pin arrival_${min_max}_$edge]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        return ""
    }
    return [list $name [expr {$arrival - $time}]]
}

proc path_line {end} {
    set start [get_property $end startpoint]
    set stop  [get_property $end endpoint]
    set from  [get_property $end startpoint_clock]
    set to    [get_property $end endpoint_clock]
    list [expr {$from eq "" ? "-" : [get_name $from]}] [expr {$to eq "" ? "-" : [get_name $to]}] \
        [format %.2f [get_property $end slack]] [get_full_name $start] [get_full_name $stop]
}

# ----------------------------------------------------------------------
# Slack by path group
# ----------------------------------------------------------------------

if {"timing" in $tasks} {
    set table [open $out_dir/groups.tsv w]
    foreach {check min_max} {setup max hold min} {
        set groups {}
        foreach end [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
            lappend groups [$end path_group_name]
        }
        foreach group [lsort -unique $groups] {
            set worst [get_property [lindex [find_timing_paths -path_group $group -path_delay $min_max \
                -group_path_count 1 -endpoint_path_count 1] 0] slack]
            set total 0.0
            set failing 0
            foreach end [find_timing_paths -path_group $group -path_delay $min_max -slack_max 0 \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                set total [expr {$total + [get_property $end slack]}]
                incr failing
            }
            puts $table [format "%s\t%s\t%.2f\t%.2f\t%d" $group $check $worst $total $failing]
        }

        # The worst path of each group, written out in full
        with_output_to_variable text {report_checks -path_delay $min_max -group_path_count 1 \
            -endpoint_path_count 1 -format full_clock_expanded}
        set out [open $out_dir/worst_$check.rpt w]
        puts $out $text
        close $out
    }
    close $table

    # Worst paths through a partition pin
    set boundary {}
    foreach instance $partitions {
        lappend boundary {*}[get_pins $instance/*]
    }
    set table [open $out_dir/boundary.tsv w]
    foreach {check min_max} [expr {$boundary eq {} ? {} : {setup max hold min}}] {
        set ends [find_timing_paths -through $boundary -path_delay $min_max -group_path_count $path_count \
                      -endpoint_path_count 1 -sort_by_slack]
        foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
            puts $table [join [concat $check [path_line $end]] \t]
        }
        report_checks -through $boundary -path_delay $min_max -group_path_count 3 -endpoint_path_count 1 \
            -sort_by_slack -format full_clock_expanded -digits 2 >> $out_dir/boundary_$check.rpt
    }
    close $table
}

# ----------------------------------------------------------------------
# Crossings among the functional clocks
# ----------------------------------------------------------------------

# Every path end of each ordered clock pair, with the latencies of its
# launching and capturing registers as this check times them. The
# reconvergence credit, signed as the check applies it, takes the derate
# off the shared part of the tree.
if {"crossings" in $tasks} {
    set names [lmap clock [all_clocks] {get_name $clock}]
    set propagated [expr {[llength [lmap clock [all_clocks] {
        if {![$clock is_propagated]} continue
        set clock
    }]] == [llength $names]}]
    set table [open $out_dir/crossings.tsv w]
    foreach launch $names {
        foreach capture $names {
            if {$launch eq $capture} {
                continue
            }
            foreach {check min_max} {setup max hold min} {
                set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                              -path_delay $min_max -group_path_count 1000000 \
                              -endpoint_path_count $endpoint_paths -sort_by_slack]
                foreach end $ends {
                    set crpr [expr {[$end check_crpr] * 1e12}]
                    set capture_latency [expr {[$end target_clk_delay] * 1e12}]
                    set launched [register_latency [get_property $end startpoint] $min_max]
                    set captured [clock_pin [get_cells -quiet -of_objects [get_property $end endpoint]]]
                    if {$launched eq "" || $captured eq "" || !$propagated} {
                        set launch_latency -
                        set difference -
                    } else {
                        set launch_latency [lindex $launched 1]
                        set difference [format %.2f [expr {$capture_latency + $crpr - $launch_latency}]]
                        set launch_latency [format %.2f $launch_latency]
                    }
                    puts $table [join [list $check $launch $capture [format %.2f [get_property $end slack]] \
                        $launch_latency [format %.2f $capture_latency] [format %.2f $crpr] $difference \
                        [get_full_name [get_property $end startpoint]] \
                        [get_full_name [get_property $end endpoint]]] \t]
                }
            }
        }
    }
    close $table
}

# ----------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------

if {"arrivals" in $tasks} {
    # Port registers: those that the port budgets time, against a clock
    set port_registers {}
    set sources {}
    foreach clock [all_clocks] {
        lappend sources {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
    }
    set inputs [lmap port [all_inputs] {
        if {[get_full_name $port] in $sources} continue
        set port
    }]
    set clock_names [lmap clock [all_clocks] {get_name $clock}]
    foreach ends [list \
            [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] \
            [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]] {
        foreach end $ends {
            if {[$end path_group_name] ni $clock_names} {
                continue
            }
            foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
                set instance [get_cells -quiet -of_objects $pin]
                if {$instance ne "" && [clock_pin $instance] ne ""} {
                    dict set port_registers [get_full_name [clock_pin $instance]] 1
                }
            }
        }
    }

    # Registers that drive a generated clock (the divider) are no sinks of
    # the tree. They are found by walking back from each generated clock's
    # source through the few cells between.
    set clock_sources {}
    foreach clock [all_clocks] {
        if {![$clock is_generated]} {
            continue
        }
        set pins [get_property $clock sources]
        for {set depth 0} {$depth < 8 && $pins ne ""} {incr depth} {
            set next {}
            foreach pin $pins {
                set net [get_nets -quiet -of_objects $pin]
                if {[get_property $pin direction] eq "output" || $net eq ""} {
                    set drivers [list $pin]
                } else {
                    set drivers [lmap other [get_pins -quiet -of_objects $net] {
                        if {[get_property $other direction] ne "output"} continue
                        set other
                    }]
                }
                foreach driver $drivers {
                    set instance [get_cells -quiet -of_objects $driver]
                    if {$instance eq ""} {
                        continue
                    }
                    set register [clock_pin $instance]
                    if {$register ne ""} {
                        dict set clock_sources [get_full_name $register] 1
                        continue
                    }
                    foreach input [get_pins -of_objects $instance] {
                        if {[get_property $input direction] eq "input"} {
                            lappend next $input
                        }
                    }
                }
            }
            set pins $next
        }
    }

    set table [open $out_dir/arrivals.tsv w]
    dict for {name key} $active_edge {
        lassign $key clock edge time
        set pin [get_pins $name]
        set instance [get_cells -of_objects $pin]
        set kind register
        if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
            set kind macro
        }
        if {[dict exists $clock_sources $name]} {
            set kind clock_source
        }
        if {[dict exists $port_registers $name]} {
            set kind port
        }
        set early [expr {[get_property $pin arrival_min_$edge] - $time}]
        set late  [expr {[get_property $pin arrival_max_$edge] - $time}]
        puts $table [join [list $clock $edge $kind [format %.2f $early] [format %.2f $late] \
            [get_property $instance ref_name] $name] \t]
    }
    close $table
}

set done [open $out_dir/done w]
close $done
puts "flat_timing: tables written to $out_dir"
