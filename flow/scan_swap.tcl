# ----------------------------------------------------------------------
# scan_swap.tcl
# Replaces plain flops by their scan twins
# ----------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same threshold: D, CLK and QN keep their
# nets, SE takes the scan enable and SI stays open until the chains are
# stitched. odb cannot swap masters with other pins, so each flop is
# rebuilt under its own name.
proc scan_swap {block enable_port exclude} {
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
            continue
        }
        set name [$inst getName]
        set plain_name [string map {\\ {}} $name]
        set skip 0
        foreach pattern $exclude {
            if {[string match $pattern $plain_name]} {
                set skip 1
            }
        }
        if {$skip} {
            incr kept
            continue
        }

        set twin [$db findMaster SDFHx${drive}_$suffix]
        set scan [odb::dbInst_create $block $twin "${plain_name}_scan"]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    puts "scan_swap: $swapped flops swapped, $kept left plain"
}

# Clock gates that synthesis inferred come with their test enable tied
# low. They take the scan enable, so that the chains shift through the
# gated banks; a tie cell left driving nothing goes.
proc tie_gate_test_enables {block enable_port} {
    set enable_net [[$block findBTerm $enable_port] getNet]
    set tied 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set term [$inst findITerm SE]
        set net [$term getNet]
        if {$net eq $enable_net} {
            continue
        }
        $term disconnect
        $term connect $enable_net
        incr tied
        if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
            set driver [lindex [$net getITerms] 0]
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$driver getInst]
            }
            odb::dbNet_destroy $net
        }
    }
    puts "scan_swap: $tied clock gate test enables tied to $enable_port"
}
