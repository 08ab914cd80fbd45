# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location, with lockup latches
# ----------------------------------------------------------------------

# Clock root of a pin: the clock net is followed back through buffers,
# inverters and clock gates to a port or to the cell that forms the branch,
# such as a clock mux. Flops with the same root share a branch of the tree.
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

# Serpentine order over bands of rows, so that neighbours in a chain are
# neighbours on the die.
proc scan_serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        set x [[$flop getBBox] xMin]
        set row [expr {[[$flop getBBox] yMin] / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc scan_stitch {block chain_count scan_in_format scan_out_format list_file {offset {}} {tail {}}} {
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

    # Scan flops by clock branch
    set branches [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^SDFHx} [[$inst getMaster] getName]]} {
            # Registers that the tree will clock on offset taps form a
            # branch of their own, so that a lockup latch stands at each
            # hop between them and the balanced leaves.
            set root [scan_clock_root [$inst findITerm CLK]]
            set name [string map {\\ {}} [$inst getName]]
            if {[dict exists $offset $name]} {
                append root ":offset"
            }
            dict lappend branches $root $inst
        }
    }
    set order {}
    foreach root [lsort [dict keys $branches]] {
        set flops [dict get $branches $root]
        puts "scan_stitch: branch $root has [llength $flops] flops"
        foreach flop [scan_serpentine $flops [expr {round(2.7 * $dbu)}]] {
            lappend order [list $flop $root]
        }
    }
    set total [llength $order]
    if {$total < $chain_count} {
        error "scan_stitch: $total scan flops for $chain_count chains"
    }

    # With a tail branch, every chain takes an equal piece of each branch
    # and begins and ends on the tail branch, so that its scan ports meet
    # registers of that clock in functional mode.
    set pieces {}
    if {$tail ne {}} {
        if {![dict exists $branches $tail]} {
            error "scan_stitch: no branch $tail for the chain tails"
        }
        set roots [lsort [dict keys $branches]]
        set roots [concat [lsearch -all -inline -not -exact $roots $tail] [list $tail]]
        for {set chain 0} {$chain < $chain_count} {incr chain} {
            dict set pieces $chain {}
        }
        foreach root $roots {
            set flops [scan_serpentine [dict get $branches $root] [expr {round(2.7 * $dbu)}]]
            set count [llength $flops]
            for {set chain 0} {$chain < $chain_count} {incr chain} {
                set first [expr {$chain * $count / $chain_count}]
                set last [expr {($chain + 1) * $count / $chain_count - 1}]
                set piece [lmap flop [lrange $flops $first $last] {list $flop $root}]
                if {$root eq $tail} {
                    set half [expr {[llength $piece] / 2}]
                    dict set pieces $chain [concat [lrange $piece 0 [expr {$half - 1}]] \
                        [dict get $pieces $chain] [lrange $piece $half end]]
                } else {
                    dict set pieces $chain [concat [dict get $pieces $chain] $piece]
                }
            }
        }
    }

    # Equal pieces of the order, one a chain
    set json "{\n  \"chains\": \["
    set latches 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set in_port [format $scan_in_format $chain]
        set out_port [format $scan_out_format $chain]
        set in_term [$block findBTerm $in_port]
        set out_term [$block findBTerm $out_port]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            error "scan_stitch: port $in_port or $out_port is missing"
        }

        if {$tail ne {}} {
            set members [dict get $pieces $chain]
            set first 0
            set last [expr {[llength $members] - 1}]
        } else {
            set members [lrange $order $first $last]
        }

        # The chain ends at the flop nearer its scan output port
        set port_box [$out_term getBBox]
        set head_box [[lindex $members 0 0] getBBox]
        set tail_box [[lindex $members end 0] getBBox]
        set head_distance [expr {abs([$head_box xMin] - [$port_box xMin]) + abs([$head_box yMin] - [$port_box yMin])}]
        set tail_distance [expr {abs([$tail_box xMin] - [$port_box xMin]) + abs([$tail_box yMin] - [$port_box yMin])}]
        if {$tail eq {} && $head_distance < $tail_distance} {
            set members [lreverse $members]
        }

        set feed [$in_term getNet]
        set previous {}
        set elements {}
        foreach member $members {
            lassign $member flop root
            if {$previous ne {} && [lindex $previous 1] ne $root} {
                # Lockup latch, open while the launching branch is low
                set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
                [$latch findITerm D] connect $feed
                [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
                set feed [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
                [$latch findITerm Q] connect $feed
                lassign [$flop getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                lappend elements "{\"name\": \"[$latch getName]\", \"kind\": \"lockup\", \"branch\": \"[lindex $previous 1]\"}"
                incr latches
            }
            [$flop findITerm SI] connect $feed
            set feed [[$flop findITerm QN] getNet]
            if {$feed eq "NULL"} {
                set feed [odb::dbNet_create $block "scan_chain_[string map {\\ {} [ _ ] _ . _} [$flop getName]]"]
                [$flop findITerm QN] connect $feed
            }
            lappend elements "{\"name\": \"[string map {\\ {}} [$flop getName]]\", \"kind\": \"flop\", \"branch\": \"$root\"}"
            set previous [list $flop $root]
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
        append json "\n    {\"scan_in\": \"$in_port\", \"scan_out\": \"$out_port\", \"length\": [expr {$last - $first + 1}],"
        append json "\n     \"elements\": \[\n      [join $elements ",\n      "]\n     \]}$separator"
    }
    append json "\n  \]\n}\n"

    set out [open $list_file w]
    puts -nonewline $out $json
    close $out
    puts "scan_stitch: $total flops in $chain_count chains, $latches lockup latches"
}
