# ----------------------------------------------------------------------
# check_handoff.tcl
# Hand-off constraints read back on the hand-off netlist
# ----------------------------------------------------------------------

set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
source [file join [file dirname [info script]] handoff_tables.tcl]

# ----------------------------------------------------------------------
# Netlist and views
# ----------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# ----------------------------------------------------------------------
# Constraints, then parasitics
# ----------------------------------------------------------------------

# Every name in a query is looked up alone while the constraints are read,
# so that one misspelt pin in a list is counted even where the rest match.
# Lookups with -quiet are the timer's own, which try a name as a clock and
# then as a port.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
    rename ::$command ::whole_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set options {}
        set names {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-of_objects -filter -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                if {$word ne "-quiet"} {
                    lappend options $word
                }
            } else {
                lappend names {*}$word
            }
        }
        if {"-quiet" ni $args} {
            foreach name $names {
                if {[::whole_COMMAND -quiet {*}$options $name] eq {}} {
                    lappend ::unmatched [list COMMAND $name]
                }
            }
            if {$names eq {} && [::whole_COMMAND -quiet {*}$options] eq {}} {
                lappend ::unmatched [list COMMAND $options]
            }
        }
        ::whole_COMMAND -quiet {*}$options {*}$names
    }]
}

puts "check_handoff: reading $::env(CHECK_SDC)"
set stopped [catch {read_sdc $::env(CHECK_SDC)} message]
puts "check_handoff: constraints read"

foreach command $queries {
    rename ::$command {}
    rename ::whole_$command ::$command
}

set table [open $out_dir/unmatched.tsv w]
foreach entry $unmatched {
    puts $table [join $entry \t]
}
close $table
if {$stopped} {
    set text [open $out_dir/stopped.txt w]
    puts $text $message
    close $text
}

read_spef $::env(CHECK_SPEF)

# Drivers without parasitics, with their loads and cells
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set table [open $out_dir/unannotated.tsv w]
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set loads 0
    if {$net ni {"" NULL}} {
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] eq "input"} {
                incr loads
            }
        }
    }
    set cell [expr {$pin eq "" ? "-" : [get_property [get_cells -of_objects $pin] ref_name]}]
    puts $table [join [list $name $loads $cell] \t]
}
close $table

# ----------------------------------------------------------------------
# Tables and open ends
# ----------------------------------------------------------------------

write_clock_table $out_dir/clocks.tsv
write_slack_table $out_dir/slack.tsv $out_dir/endpoints.txt

check_setup -verbose -unconstrained_endpoints > $out_dir/unconstrained.txt
check_setup -verbose -no_clock -generated_clocks -loops > $out_dir/open_constraints.txt

set done [open $out_dir/done w]
close $done
puts "check_handoff: tables written to $out_dir"
