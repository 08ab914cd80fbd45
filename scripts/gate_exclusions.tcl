# ----------------------------------------------------------------------
# gate_exclusions.tcl
# Registers that must keep their clock ungated
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)
foreach lib $::env(EXCLUSION_LIBS) {
    read_liberty $lib
}
read_verilog $::env(EXCLUSION_NETLIST)
link_design $::env(EXCLUSION_TOP)
read_sdc $::env(EXCLUSION_SDC)

set search {-path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint}

proc register_of {pin} {
    if {[get_property $pin is_port]} {
        return {}
    }
    set cell [$pin instance]
    if {[string match *DF* [get_full_name [get_property $cell liberty_cell]]]} {
        return [get_full_name $cell]
    }
    return {}
}

set found [dict create]
set clocks [lmap clock [all_clocks] {get_name $clock}]

# Launch and capture registers of every path between two clocks
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} {
            continue
        }
        foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] {*}$search] {
            foreach role {startpoint endpoint} {
                set register [register_of [get_property $path $role]]
                if {$register ne {}} {
                    dict set found $register "crossing $launch $capture"
                }
            }
        }
    }
}

# Registers behind input ports and ahead of output ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports [get_full_name $port]] >= 0} {
        continue
    }
    foreach path [find_timing_paths -from $port {*}$search] {
        set register [register_of [get_property $path endpoint]]
        if {$register ne {} && ![dict exists $found $register]} {
            dict set found $register "port [get_full_name $port]"
        }
    }
}
foreach path [find_timing_paths -to [all_outputs] {*}$search] {
    set register [register_of [get_property $path startpoint]]
    if {$register ne {} && ![dict exists $found $register]} {
        dict set found $register "port [get_full_name [get_property $path endpoint]]"
    }
}

# Registers behind a clock gate of the RTL, so that none passes two gates
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![string match ICG* $master]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]]] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set register [register_of $pin]
        if {$register ne {} && ![dict exists $found $register]} {
            dict set found $register "gated [get_full_name $cell]"
        }
    }
}

# One line a register, led by the source variable that holds it, which
# synthesis names in its exceptions
set out [open $::env(EXCLUSION_OUT) w]
dict for {register reason} $found {
    regsub {\$_.*$} $register {} variable
    regsub {(\[[0-9]+\])+$} $variable {} variable
    puts $out "$variable\t$register\t$reason"
}
close $out
puts "gate exclusions: [dict size $found] registers"
