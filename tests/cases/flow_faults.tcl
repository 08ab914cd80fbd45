# ----------------------------------------------------------------------
# flow_faults.tcl
# Each flow check refuses a planted fault
# ----------------------------------------------------------------------

set ::env(START_DB) $::env(BUILD_DIR)/floorplan.odb
source $::env(FLOW_DIR)/read_design.tcl
set block [ord::get_db_block]
set refused 0

proc expect_refusal {name script} {
    global refused
    if {[catch {uplevel 1 $script} message]} {
        puts "refused as expected: $name ($message)"
        incr refused
    } else {
        puts "NOT refused: $name"
    }
}

# A constraint that matches nothing
expect_refusal unmatched {
    read_sdc_strict tests/cases/unmatched.sdc
}
read_constraints

# An open scan input leaves endpoints unconstrained
expect_refusal unconstrained {
    check_constraints $::env(BUILD_DIR)/reports/fault_check_setup.txt
}

# A macro moved onto its neighbour
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
    }
}
lassign [[lindex $banks 1] getLocation] x y
[lindex $banks 0] setPlacementStatus PLACED
[lindex $banks 0] setLocation $x $y
[lindex $banks 0] setPlacementStatus FIRM
expect_refusal illegal_macro {
    check_macros $block
}

# A cell whose supply pin is open
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
expect_refusal open_supply {
    check_supply $block
}

if {$refused != 4} {
    error "flow_faults: $refused of 4 faults refused"
}
puts "flow_faults: 4 of 4 faults refused"
