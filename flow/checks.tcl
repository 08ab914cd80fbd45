# ----------------------------------------------------------------------
# checks.tcl
# Flow stops on open constraints, bad macros and supplies
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# While the SDC is read, an object query that finds nothing is an error
# unless it asks for -quiet, so that a constraint never silently drops.
proc strict_queries {on} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks} {
        if {$on} {
            rename ::$command ::loose_$command
            proc ::$command {args} [string map [list COMMAND $command] {
                set found [uplevel 1 [list ::loose_COMMAND {*}$args]]
                if {$found eq {} && "-quiet" ni $args} {
                    error "constraint matches nothing: COMMAND $args"
                }
                return $found
            }]
        } else {
            rename ::$command {}
            rename ::loose_$command ::$command
        }
    }
}

proc read_sdc_strict {file} {
    strict_queries 1
    set failed [catch {read_sdc $file} message]
    strict_queries 0
    if {$failed} {
        error "read_sdc $file: $message"
    }
}

proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
    set text [open $report]
    set found [string trim [read $text]]
    close $text
    if {$found ne {}} {
        puts $found
        error "check_constraints: open constraints, see $report"
    }
    puts "check_constraints: every endpoint is constrained"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

proc check_macros {block} {
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "check_macros: $name is [$inst getPlacementStatus]"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "check_macros: $name lies outside the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "check_macros: $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    puts "check_macros: [llength $macros] macros inside the core, no overlap"
}

# ----------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------

proc check_supply {block} {
    set open 0
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                if {$open < 10} {
                    puts "check_supply: [$inst getName] [[$term getMTerm] getName] is open"
                }
                incr open
            }
        }
    }
    if {$open > 0} {
        error "check_supply: $open supply pins are open"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "check_supply: every supply pin is on its net, grids in one piece"
}
