# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by clock gate, with lockup latches
# ----------------------------------------------------------------------

# Clock root of a pin: the clock net is followed back through buffers,
# inverters and clock gates to a port or to the cell that forms the clock,
# such as a clock mux. Flops with the same root need no lockup latch.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [$net getName]
        }
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq {}} {
            return [$net getName]
        }
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
            set input [[$driver getInst] findITerm A]
        } elseif {[regexp {^ICG} $name]} {
            set input [[$driver getInst] findITerm CLK]
        } else {
            return [string map {\\ {}} [[$driver getInst] getName]]
        }
        set net [$input getNet]
    }
    error "scan_clock_root: no root found behind [[$iterm getInst] getName]"
}

# Branch of a register: its clock gate, or its clock's root where the
# register is on the free tree
proc scan_gate_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq {} || [llength [$net getBTerms]] > 0} {
            return {}
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return [string map {\\ {}} [[$driver getInst] getName]]
        }
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
            return {}
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}

proc scan_stitch {block chain_count scan_in_format scan_out_format list_file {offset {}} {tail {}}} {
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

    # Scan flops by clock gate and by clock group. Registers that the tree
    # will clock on offset taps form a group of their own, so that a
    # lockup latch stands where a chain enters or leaves them.
    set flop_file [file rootname $list_file].flops.tsv
    set order_file [file rootname $list_file].order.tsv
    set out [open $flop_file w]
    set info [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^SDFHx} [[$inst getMaster] getName]]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set clock [scan_clock_root [$inst findITerm CLK]]
        set gate [scan_gate_root [$inst findITerm CLK]]
        if {[dict exists $offset $name]} {
            set group "$clock:offset"
            set branch $group
            set gate {}
        } elseif {$gate ne {}} {
            set group $clock
            set branch $gate
        } else {
            set group $clock
            set branch $clock
        }
        set gated [expr {$gate ne {}}]
        lassign [$inst getLocation] x y
        puts $out [join [list $name $branch $group $gated [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] "\t"]
        dict set info $name [list $inst $branch $group $gated]
    }
    close $out
    exec python3 $::env(FLOW_DIR)/scan_order.py --flops $flop_file --chains $chain_count \
        --tail $tail --out $order_file >@ stdout

    set members [dict create]
    set in [open $order_file]
    while {[gets $in line] >= 0} {
        lassign [split $line "\t"] chain name
        dict lappend members $chain $name
    }
    close $in
    set total [dict size $info]

    set json "{\n  \"tail\": \"$tail\",\n  \"chains\": \["
    set latches 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set in_port [format $scan_in_format $chain]
        set out_port [format $scan_out_format $chain]
        set in_term [$block findBTerm $in_port]
        set out_term [$block findBTerm $out_port]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            error "scan_stitch: port $in_port or $out_port is missing"
        }
        set names [dict get $members $chain]

        # Without a tail group, the chain ends at the flop nearer its scan
        # output port
        set port_box [$out_term getBBox]
        set head_box [[lindex [dict get $info [lindex $names 0]] 0] getBBox]
        set tail_box [[lindex [dict get $info [lindex $names end]] 0] getBBox]
        set head_distance [expr {abs([$head_box xMin] - [$port_box xMin]) + abs([$head_box yMin] - [$port_box yMin])}]
        set tail_distance [expr {abs([$tail_box xMin] - [$port_box xMin]) + abs([$tail_box yMin] - [$port_box yMin])}]
        if {$tail eq {} && $head_distance < $tail_distance} {
            set names [lreverse $names]
        }

        set feed [$in_term getNet]
        set previous {}
        set elements {}
        foreach name $names {
            lassign [dict get $info $name] flop branch group gated
            if {$previous ne {} && [lindex $previous 2] ne $group} {
                # Lockup latch, open while the launching clock is low
                set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
                [$latch findITerm D] connect $feed
                [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
                set feed [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
                [$latch findITerm Q] connect $feed
                lassign [$flop getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                lappend elements "{\"name\": \"[$latch getName]\", \"kind\": \"lockup\", \"branch\": \"[lindex $previous 1]\", \"group\": \"[lindex $previous 2]\"}"
                incr latches
            }
            [$flop findITerm SI] connect $feed
            set feed [[$flop findITerm QN] getNet]
            if {$feed eq "NULL"} {
                set feed [odb::dbNet_create $block "scan_chain_[string map {\\ {} [ _ ] _ . _} [$flop getName]]"]
                [$flop findITerm QN] connect $feed
            }
            set gated_word [expr {$gated ? "true" : "false"}]
            lappend elements "{\"name\": \"$name\", \"kind\": \"flop\", \"branch\": \"$branch\", \"group\": \"$group\", \"gated\": $gated_word}"
            set previous [list $flop $branch $group]
        }

        # The scan output port leaves the net of its tie cell for the last flop's
        set old_net [$out_term getNet]
        $out_term connect $feed
        foreach term [$old_net getITerms] {
            set tie [$term getInst]
            $term disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }

        set separator [expr {$chain == $chain_count - 1 ? "" : ","}]
        append json "\n    {\"scan_in\": \"$in_port\", \"scan_out\": \"$out_port\", \"length\": [llength $names],"
        append json "\n     \"elements\": \[\n      [join $elements ",\n      "]\n     \]}$separator"
    }
    append json "\n  \]\n}\n"

    set out [open $list_file w]
    puts -nonewline $out $json
    close $out
    puts "scan_stitch: $total flops in $chain_count chains, $latches lockup latches"
}
