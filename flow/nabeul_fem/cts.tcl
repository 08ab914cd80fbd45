# ----------------------------------------------------------------------
# cts.tcl
# Clock tree settings of the nabeul_fem top
# ----------------------------------------------------------------------

set cts_extra_args {}
source $::env(LEVEL_DIR)/clock_head.tcl

# ----------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------

# The tree builder would put the banks on a macro tree of their own,
# clocked well ahead of the registers around them. Their clock pins are
# taken off before the tree and joined afterwards to the nearest leaf of
# the ungated clk_half tree, each through a buffer of its own.
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_2p_64x64"} {
        continue
    }
    set term [$inst findITerm clk]
    set net [$term getNet]
    set root {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set root [[$other getInst] getName]
        }
    }
    lappend ::bank_clock_pins [list $inst $root]
    $term disconnect
}

# The divider flops get early taps of clk_fast, so that the divided trees
# can end with the clk_fast tree. The early reset synchronizer, which
# releases the divider, joins the clk_half divider's leaf, because its
# setup to the divider cannot span the tree. The phase registers stay with the other
# clk_fast registers, and hold repair pads the few paths from the divider
# out to them.
proc join_divider_leaf {block} {
    set leaf {}
    foreach inst [$block getInsts] {
        if {[string match {u_clock_reset.divider_half_q*} [$inst getName]]} {
            set leaf [[$inst findITerm CLK] getNet]
        }
    }
    if {$leaf eq {}} {
        error "cts: no divider flop found"
    }
    set patterns {u_clock_reset.u_fast_early_sync.*}
    set moved 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set term [$inst findITerm CLK]
                if {$term eq "NULL"} {
                    continue
                }
                $term disconnect
                $term connect $leaf
                incr moved
            }
        }
    }
    puts "cts: $moved clock_reset registers on the divider leaf [$leaf getName]"
}

set ::bank_clock_buffer BUFx8_ASAP7_75t_R

proc level_after_tree {block} {
    join_divider_leaf $block
    foreach entry $::bank_clock_pins {
        lassign $entry bank root
        lassign [[$bank getBBox] xMin] bank_x
        set bank_y [[$bank getBBox] yMin]
        set best {}
        set best_distance {}
        foreach inst [$block getInsts] {
            if {![string match {*DF*} [[$inst getMaster] getName]]} {
                continue
            }
            set clock_term [$inst findITerm CLK]
            if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $bank_x) + abs($y - $bank_y)}]
            if {$best ne {} && $distance >= $best_distance} {
                continue
            }
            if {[clock_head [$clock_term getNet]] ne $root} {
                continue
            }
            set best [$clock_term getNet]
            set best_distance $distance
        }
        if {$best eq {}} {
            error "cts: no ungated leaf behind $root for [$bank getName]"
        }

        # Each bank gets a clock buffer of its own beside the leaf buffer,
        # fed from the leaf buffer's input, so that it sees its clock with
        # the leaf's registers. Joined to that net directly, its 20 fF pin
        # at the end of the wire slowed the net past the bank's 320 ps limit.
        set source $best
        foreach term [$best getITerms] {
            if {[$term isOutputSignal]} {
                set leaf_buffer [$term getInst]
                if {[string match BUF* [[$leaf_buffer getMaster] getName]]} {
                    set source [[$leaf_buffer findITerm A] getNet]
                }
            }
        }
        set name [string map {. _} [$bank getName]]_clock
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::bank_clock_buffer] ${name}_buffer]
        set best [odb::dbNet_create $block ${name}_net]
        $best setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $best
        [$bank findITerm clk] connect $best
        lassign [$leaf_buffer getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "cts: [$bank getName] clock on [$best getName]"
    }
}
