# ----------------------------------------------------------------------
# power_activity.tcl
# Power of a routed level on a simulated activity
# ----------------------------------------------------------------------

set out_dir $::env(POWER_OUT)
file mkdir $out_dir

# ----------------------------------------------------------------------
# Views, layout and parasitics
# ----------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Drivers, loads and clocks of the functional mode, on the built tree
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

set clocks [open $out_dir/clocks.tsv w]
foreach clock [all_clocks] {
    puts $clocks "[get_name $clock]\t[sta::time_ui_sta [get_property $clock period]]"
}
close $clocks

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# Where an ungated clock net reaches a pin, the timer takes the clock's
# own activity in place of the dump's, so both origins count as read.
set pin_count 0
set origins [dict create]
set missing [open $out_dir/unannotated.txt w]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ni {input output}} {
        continue
    }
    if {[get_nets -quiet -of_objects $pin] eq ""} {
        continue
    }
    incr pin_count
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ni {vcd clock}} {
        puts $missing "[get_full_name $pin]\t$origin"
    }
}
close $missing

set summary [open $out_dir/pins.tsv w]
puts $summary "pins\t$pin_count"
dict for {origin count} $origins {
    puts $summary "$origin\t$count"
}
close $summary

# ----------------------------------------------------------------------
# Power of every instance
# ----------------------------------------------------------------------

set scene [sta::cmd_scene]
set table [open $out_dir/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [concat [list $name [get_property $inst ref_name]] [sta::instance_power $inst $scene]] \t]
}
close $table

report_power -digits 6 > $out_dir/power.txt
puts "power_activity: written to $out_dir"
