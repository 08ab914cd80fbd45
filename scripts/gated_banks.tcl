# ----------------------------------------------------------------------
# gated_banks.tcl
# Clock gates of a level with their enables and registers
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/read_design.tcl
set block [ord::get_db_block]

# Register clock pins below a gate, through tree buffers
proc gate_registers {net} {
    set found {}
    set nets [list $net]
    while {$nets ne {}} {
        set nets [lassign $nets current]
        foreach term [$current getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match *DF* $master]} {
                lappend found [$inst getName]
            } elseif {[string match DLL* $master]} {
                # A scan lockup latch on a gated branch clocks no bank
                continue
            } else {
                error "gated_banks: [$inst getName] ($master) below a clock gate"
            }
        }
    }
    return $found
}

# Unit of a register: its hierarchy, less the bit and the register
proc unit_of {name} {
    set plain [string map {\\ {}} $name]
    set parts [split [regsub {\$_.*$} $plain {}] .]
    if {[llength $parts] < 2} {
        return "(level)"
    }
    return [join [lrange $parts 0 end-1] .]
}

set out [open $::env(GATED_BANKS_OUT) w]
puts $out "gate\tunit\tclock\tenable_clocks\tregisters\tfirst_register"
set count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set clocks [lsort -unique [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]]
    set enable_clocks {}
    foreach start [get_fanin -to [get_pins $name/ENA] -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            lappend enable_clocks "port"
            continue
        }
        foreach clock [get_property $start clocks] {
            lappend enable_clocks [get_name $clock]
        }
    }
    set registers [gate_registers [[$inst findITerm GCLK] getNet]]
    if {$registers eq {}} {
        error "gated_banks: $name clocks no register"
    }
    set units [lsort -unique [lmap register $registers {unit_of $register}]]
    puts $out [join [list $name [join $units ,] [join $clocks ,] [join [lsort -unique $enable_clocks] ,] \
        [llength $registers] [string map {\\ {}} [lindex $registers 0]]] \t]
    incr count
}
close $out
puts "gated_banks: $count clock gates"
