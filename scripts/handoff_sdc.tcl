# ----------------------------------------------------------------------
# handoff_sdc.tcl
# Committed constraints of one mode and corner, written out
# ----------------------------------------------------------------------

set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir
source [file join [file dirname [info script]] handoff_tables.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]

# ----------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------

read_db $::env(HANDOFF_DB)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------
# Committed constraints
# ----------------------------------------------------------------------

# Parasitics come first, so that the reference pins are chosen on the
# extracted clock tree. They are read again after, because output loads
# set later are not timed until then.
set ::clock_tree_built 1
read_sdc_strict $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

write_clock_table $out_dir/clocks.tsv
write_slack_table $out_dir/slack.tsv $out_dir/endpoints.txt

# ----------------------------------------------------------------------
# Written constraints
# ----------------------------------------------------------------------

write_sdc -digits 4 $out_dir/written.sdc

# ----------------------------------------------------------------------
# Reference pins and register arrivals
# ----------------------------------------------------------------------

# Each clock that a port delay counts from, with the pin chosen at this
# corner and the clock's mean arrival at its registers
set text [open $out_dir/written.sdc]
set written [read $text]
close $text
set references [dict create]
foreach {line clock name} [regexp -all -inline \
        {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
    dict lappend references $clock $name
}
set table [open $out_dir/references.tsv w]
dict for {clock names} $references {
    foreach name [lsort -unique $names] {
        puts $table [join [list $clock $name [format %.3f [mean_clock_arrival $clock]]] \t]
    }
}
close $table

# Early and late rising-edge arrival at every register of those clocks,
# so that one pin can be chosen for every corner
set table [open $out_dir/arrivals.tsv w]
dict for {clock names} $references {
    set edge [expr {[lindex [[get_clocks $clock] waveform] 0] * 1e12}]
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
            continue
        }
        puts $table [join [list $clock [get_full_name $pin] [format %.3f [expr {$early - $edge}]] \
            [format %.3f [expr {$late - $edge}]]] \t]
    }
}
close $table

set done [open $out_dir/done w]
close $done
puts "handoff_sdc: tables written to $out_dir"
