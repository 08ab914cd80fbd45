# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of one level for the gatesyn tool
# ----------------------------------------------------------------------

set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT_DIR)
file mkdir $out_dir/reports

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}

# DFFHQx4 has no scan twin, so every register must map to DFFHQN, which
# the floorplan step swaps for SDFH. Scan cells and clock gates come only
# from the scan step and the RTL wrappers.
set_dont_use $env(SYNTH_DONT_USE)

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# Registers keep their names and values, so that the RTL check of the
# sign-off and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

set rtl_options [list -top $top]
foreach dir $env(SYNTH_INCLUDE_DIRS) {
    lappend rtl_options -include $dir
}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}

# Top-level overrides, such as FFT_LANES=2
if {[info exists env(SYNTH_PARAMETERS)]} {
    foreach parameter $env(SYNTH_PARAMETERS) {
        lappend rtl_options -parameter $parameter
    }
}

read_rtl {*}$rtl_options {*}$env(SYNTH_SOURCES)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

# Enabled banks of eight bits or more get one gate each. Registers on paths
# between clocks or at the ports, listed from a build without gates, keep
# their multiplexers, and so do those behind a gate of the RTL. Trees
# behind a gate are left to layout.
set gating [expr {[info exists env(SYNTH_CLOCK_GATE)] && $env(SYNTH_CLOCK_GATE) ne ""}]
if {$gating} {
    set file [open $env(SYNTH_GATE_EXCEPT)]
    set except {}
    foreach line [split [read $file] \n] {
        if {$line ne ""} {
            lappend except [lindex [split $line \t] 0]
        }
    }
    close $file
    unset_dont_use $env(SYNTH_CLOCK_GATE)
    set_clock_gating -cells $env(SYNTH_CLOCK_GATE) -min_bits $env(SYNTH_GATE_MIN_BITS) -max_bits 4096 \
        -free_trees -except [lsort -unique $except]
}

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

report_results                > $out_dir/reports/synth_results.txt
report_cell_usage -flat       > $out_dir/reports/synth_cells.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
report_checks -path_count 20  > $out_dir/reports/synth_checks.txt

write_netlist $out_dir/synth.v
if {$gating} {
    write_hints $out_dir/hints
}
