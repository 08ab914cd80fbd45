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

proc level_after_tree {block} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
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
