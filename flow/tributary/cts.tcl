# ----------------------------------------------------------------------
# cts.tcl
# Clock tree settings of the tributary partition
# ----------------------------------------------------------------------

# One tree for each clock port. The clock gates of real_fft and
# moment_accumulator are balanced against the free branches.
set cts_extra_args {}
source $::env(FLOW_DIR)/clock_taps.tcl

# ----------------------------------------------------------------------
# Crossing leaves
# ----------------------------------------------------------------------

# The partition's insertions are fixed by its trees (about 140 ps on
# clk_fast and 300 ps on clk_half at SS, placed) and the top delivers its
# pins so that the registers land at 595 and 710 ps. Registers on paths
# between the two clocks, launching or capturing, are moved to offset
# taps so that both ends of a crossing meet near 650 to 660 ps flat.
# The taps are built on the placed tree. Routed, the clk_fast offset holds
# while the clk_half one closes by about 8 ps, and the partition's pairs
# balance their setup and hold differences with 120 ps between the two
# offsets flat: clk_fast ones 55 ps after the clk_fast mean, clk_half ones
# 66 ps ahead of the clk_half mean.
set ::tap_offsets {clk_fast 55.0 clk_half -66.0}

# ----------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------

# The tree builder takes a small clock gate for a leaf sink and hangs it
# a level below the other gates, so its registers land late. Such a gate
# moves up to the clock net of a gate on the common level, with one
# buffer behind it where that lands nearer the other branches.
proc gate_sinks {net} {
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
                lappend found $inst
            }
        }
    }
    return $found
}

proc gate_buffer {block gate cell} {
    set output [[$gate findITerm GCLK] getNet]
    set name "[string map {$ {} . _ \\ {} [ _ ] _} [$gate getName]]_balance"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach term [$output getITerms] {
        if {![$term isOutputSignal]} {
            $term disconnect
            $term connect $net
        }
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $net
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc gate_unbuffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach term [$output getITerms] {
        if {![$term isOutputSignal]} {
            $term disconnect
            $term connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Mean register clock arrival at SS and FF
proc gate_means {insts clock} {
    set head "([get_name [get_clocks $clock]] ^) r "
    set means {}
    foreach scene {slow fast} {
        set sum 0.0
        foreach inst $insts {
            with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins [$inst getName]/CLK]]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                error "cts: no $clock arrival at [$inst getName]/CLK"
            }
            set sum [expr {$sum + ($early + $late) / 2}]
        }
        lappend means [expr {$sum / [llength $insts]}]
    }
    return $means
}

proc balance_gated_branches {block clock} {
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set top [lindex [tap_upstream $inst] end]
        if {[lsearch -exact [lmap term [$top getBTerms] {$term getName}] $clock] < 0} {
            continue
        }
        set sinks [gate_sinks [[$inst findITerm GCLK] getNet]]
        if {$sinks eq {}} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        dict set gates [$inst getName] [list $inst $sinks $clock_net \
            [tap_net_arrival $clock_net $clock] [gate_means $sinks $clock]]
    }
    set medians {}
    foreach corner {0 1} {
        set means [lsort -real [lmap {name entry} $gates {lindex $entry 4 $corner}]]
        lappend medians [lindex $means [expr {[llength $means] / 2}]]
    }
    puts [format "cts: %d %s gated branches, median arrival %.1f ps SS, %.1f ps FF" [dict size $gates] $clock \
        {*}$medians]

    # Distance of a pair of means from the medians, the worse corner
    set off_median {{means medians} {
        tcl::mathfunc::max {*}[lmap mean $means median $medians {expr {abs($mean - $median)}}]
    }}
    dict for {name entry} $gates {
        lassign $entry gate sinks clock_net gate_arrival mean
        puts [format "cts: branch %-24s %4d registers at %.1f ps SS, %.1f ps FF" $name [llength $sinks] {*}$mean]
        if {[apply $off_median $mean $medians] <= 5.0} {
            continue
        }

        # Nearest gate on an earlier clock net
        lassign [$gate getLocation] x y
        set upper {}
        set best 1e12
        dict for {other candidate} $gates {
            lassign $candidate other_gate - other_net other_arrival
            if {$other_arrival > $gate_arrival - 10.0} {
                continue
            }
            lassign [$other_gate getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance < $best} {
                set best $distance
                set upper $other_net
            }
        }
        if {$upper eq {}} {
            puts "cts: $name lands off the median with no earlier gate level"
            continue
        }

        # Each arrangement measured, the nearest to the median kept
        set term [$gate findITerm CLK]
        set results [list [list keep {} [apply $off_median $mean $medians] $mean]]
        $term disconnect
        $term connect $upper
        estimate_parasitics -placement
        set moved [gate_means $sinks $clock]
        lappend results [list moved {} [apply $off_median $moved $medians] $moved]
        foreach cell {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} {
            set buffer [gate_buffer $block $gate $cell]
            estimate_parasitics -placement
            set value [gate_means $sinks $clock]
            lappend results [list moved $cell [apply $off_median $value $medians] $value]
            gate_unbuffer $buffer
        }
        lassign [lindex [lsort -real -index 2 $results] 0] choice cell error value
        if {$choice eq "keep"} {
            $term disconnect
            $term connect $clock_net
        } elseif {$cell ne {}} {
            gate_buffer $block $gate $cell
        }
        estimate_parasitics -placement
        puts [format "cts: %s from %.1f/%.1f ps to %.1f/%.1f ps SS/FF (%s %s)" $name {*}$mean \
            {*}[gate_means $sinks $clock] $choice $cell]
    }
}

proc level_after_tree {block} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
    balance_gated_branches $block clk_half
    set crossing [offset_registers]

    # A register behind a clock gate is never a functional crossing, since
    # those stay ungated, but the scan path from a lockup latch makes it
    # one while scan_en is free. It stays on its gated branch, so that no
    # tap loads the gate's output.
    set behind 0
    dict for {name clock} $crossing {
        set head [lindex [tap_upstream [$block findInst $name]] end]
        set driver [tap_driver $head]
        if {$driver ne {} && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            dict unset crossing $name
            incr behind
        }
    }
    puts "cts: $behind scan crossing registers left behind their clock gates"
    set means {}
    foreach clock {clk_fast clk_half} {
        dict set means $clock [mean_clock_arrival $clock slow]
    }
    set groups {}
    dict for {name clock} $crossing {
        set inst [$block findInst $name]
        set head [[lindex [tap_upstream $inst] end] getName]
        dict lappend groups [list $clock $head] $inst
    }
    set index 0
    dict for {key insts} $groups {
        lassign $key clock head
        set target [expr {[dict get $means $clock] + [dict get $::tap_offsets $clock]}]
        foreach cluster [tap_clusters $insts] {
            tap_group $block crossing_tap_$index $cluster $clock $target
            incr index
        }
    }
    set ::clock_tree_built 0
}
