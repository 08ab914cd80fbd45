# ----------------------------------------------------------------------
# cts.tcl
# Clock tree settings of the nabeul_fem top
# ----------------------------------------------------------------------

set cts_extra_args {}
source $::env(LEVEL_DIR)/clock_head.tcl
source $::env(FLOW_DIR)/clock_taps.tcl

source $::env(LEVEL_DIR)/tap_cells.tcl

# ----------------------------------------------------------------------
# Insertion budget
# ----------------------------------------------------------------------

# Mean arrival at SS from the clk_fast port
set ::budget_fast             595.0
set ::budget_divided          705.0
set ::budget_quarter          690.0

# Stages of the common trunk between the clk_fast mux and the divider
set ::common_trunk_stages 2

# The strip's divider copy is clocked from its clk_fast trunk at this
# arrival. From the copy's clock pins to its divided roots (flop, inverter,
# buffer, bypass mux and root buffer) measured 172 ps at SS, and the
# strip's clk_half tree with its crossing taps 190 to 235 ps below its
# root, so the copy can stand no later than 705 - 172 - 235 = 298 ps,
# about 300 ps. It stands 50 ps earlier. The first 30 ps (270 ps, record
# 014) let the trees behind the clock gates of cross_power and fit_engine,
# which have no chain to shorten, land within their windows; the further
# 20 ps came in run 040 together with other tree changes, and no run has
# measured their gain alone (record 015). The strip's clk_fast tree below
# that point is then 595 - 250 = 345 ps deep against 705 - 250 = 455 ps
# for the divided trees with the divider.
set ::budget_copy 250.0

# clk_quarter has no partition registers, and lands earlier so that its
# crossings with the clk_fast port registers stay short.
#
# Crossing registers go on taps at their target arrival, within these
# windows, so that each domain keeps its skew under 100 ps next to the
# partitions' registers (clk_fast 579 to 652 ps, clk_half 647 to 731 ps
# flat). Taps land up to 12 ps past their targets once routed, so the
# clk_fast window ends 10 ps short of the 665 ps that the skew allows.
# Targets are rounded to the step, and a register already within the keep
# distance of its target stays on its tree.
set ::crossing_window {clk_fast {565.0 655.0} clk_half {660.0 725.0} clk_quarter {630.0 710.0}}
set ::crossing_step   10.0
set ::crossing_keep   8.0

# Crossing taps start from a tree net within this reach in x, in dbu,
# and their way there is priced at the wire delay of a lone buffer's net
set ::tap_reach 50000
set ::tap_wire_delay 0.3

# The partition's own insertion from its pins, from its routed layout
proc partition_insertion {clock} {
    set file [open $::env(PARTITION_CLOCKS)]
    set text [read $file]
    close $file
    foreach line [split $text \n] {
        if {[lindex $line 0] eq $clock && [lindex $line 1] eq "slow"} {
            return [lindex $line 3]
        }
    }
    error "cts: no $clock insertion in $::env(PARTITION_CLOCKS)"
}

# ----------------------------------------------------------------------
# Sinks kept off the tree builder
# ----------------------------------------------------------------------

# The divider flops stay on the clk_fast root beside the clock muxes, as
# early as the trunk allows, so that every divided tree lands on its
# target with delay added, never taken away.
#
# The tree builder would put the banks and the partitions' clock pins on
# macro trees of their own. They are taken off here and hung on the trunk
# and the divided trees once those are built.
set ::bank_clock_pins {}
set ::partition_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_2p_64x64"} {
        set term [$inst findITerm clk]
        set root {}
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set root [[$other getInst] getName]
            }
        }
        lappend ::bank_clock_pins [list $inst $root]
        $term disconnect
    } elseif {$master eq "tributary"} {
        foreach pin {clk_fast clk_half} {
            set term [$inst findITerm $pin]
            dict lappend ::partition_pins $pin [list $term [$term getNet]]
            $term disconnect
        }
    }
}

# ----------------------------------------------------------------------
# Tree roots by area
# ----------------------------------------------------------------------

# The tree builder anchors a tree at its source. From the clock point in
# the west channel it stacked five levels on one spot before reaching the
# strip, 125 ps for nothing. Each clock therefore gets one net for the
# west channel's sinks, rooted at the clock point, and one for the
# strip's, fed across the channel between the middle partitions. Trees are
# built on those nets and on the nets behind clock gates.
set strip_x 0
set stack_x 1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tributary"} {
        set strip_x [expr {max($strip_x, [[$inst getBBox] xMax])}]
        set stack_x [expr {min($stack_x, [[$inst getBBox] xMin])}]
    }
}
set dbu [$block getDbUnitsPerMicron]
set strip_x [expr {$strip_x + round(2.16 * $dbu)}]
lassign $plan_clock_point point_x point_y
set point_x [expr {round($point_x * $dbu)}]
set point_y [expr {round($point_y * $dbu)}]

proc area_root {block name source terms x y clock} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [area_root_cell $clock]] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach term $terms {
        $term disconnect
        $term connect $net
    }
    return $net
}

set ::area_nets {}
set ::gate_nets {}
set ::copy_terms {}
set tree_nets {}

# Roots: clock_reset's clk_fast mux and divider, which clock the west
# channel and the partitions, and the strip's divider copy, which clocks
# the strip. The copy's flops hang on the strip's clk_fast trunk.
set roots {
    clk_fast    u_clock_reset.u_fast_mux    west
    clk_half    u_clock_reset.u_half_mux    west
    clk_quarter u_clock_reset.u_quarter_mux west
    clk_half    u_strip_clocks.u_half_mux   strip
    clk_quarter u_strip_clocks.u_quarter_mux strip
}
foreach {clock mux origin} $roots {
    set root [[[$block findInst $mux.u_cell] findITerm Y] getNet]
    set west {}
    set strip {}
    set gates {}
    set copies {}
    foreach term [$root getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] || [string match u_clock_reset.divider_* [$inst getName]]} {
            continue
        }
        if {[string match u_strip_clocks.divider_* [$inst getName]]} {
            lappend copies $term
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $term
        } elseif {[lindex [$inst getLocation] 0] < $stack_x
                  && !($origin eq "strip" && [string match scan_lockup_* [$inst getName]])} {
            lappend west $term
        } else {
            lappend strip $term
        }
    }
    if {$origin eq "strip" && $west ne {}} {
        error "cts: [llength $west] registers of the strip's $clock copy stand west of the partitions:\
            [lmap term [lrange $west 0 9] {[$term getInst] getName}]"
    }
    if {$west ne {}} {
        set net [area_root $block ${clock}_west_root $root $west $point_x $point_y $clock]
        dict set ::area_nets $clock west $net
        lappend tree_nets $net
    }

    # A clock from the west crosses to the strip through an entry buffer
    # at the clock point; the copy's clocks start at the strip's entry.
    set entry $root
    if {$origin eq "west" && ($strip ne {} || $gates ne {} || $copies ne {})} {
        set entry [area_root $block ${clock}_strip_entry $root {} $point_x $point_y $clock]
    }
    if {$strip ne {}} {
        set net [area_root $block ${clock}_strip_root $entry $strip $strip_x $point_y $clock]
        dict set ::area_nets $clock strip $net
        lappend tree_nets $net
    }

    # A lockup latch where a chain passes from a strip branch to the west
    # channel goes on the strip's tree of its clock.
    #
    # The copy's flops wait on the entry net, off the tree builder's nets,
    # until the strip's trunk is built
    foreach term $copies {
        $term disconnect
        $term connect $entry
        lappend ::copy_terms $term
    }

    # A clock gate has a root of its own, so that its registers can be
    # delayed apart from the ungated ones
    foreach term $gates {
        set gate [$term getInst]
        set name [string map {. _} [$gate getName]]
        set net [area_root $block ${name}_root $entry [list $term] $strip_x $point_y $clock]
        lappend ::gate_nets [list $clock $net $gate]
        lappend tree_nets [[$gate findITerm GCLK] getNet]
    }
}
if {[llength $::copy_terms] != 2} {
    error "cts: [llength $::copy_terms] clock pins of the strip's divider copy found, 2 expected"
}

# A common trunk ahead of the divider carries part of every clock's
# insertion, so that reconvergence pessimism removal takes its on-chip
# variation out of every crossing. Its length is what the partitions'
# clk_half pins can take on top of the divider and the spine.
if {$::common_trunk_stages > 0} {
    set fast_mux_net [[[$block findInst u_clock_reset.u_fast_mux.u_cell] findITerm Y] getNet]
    set loads [lmap term [$fast_mux_net getITerms] {expr {[$term isOutputSignal] ? [continue] : $term}}]
    tap_cells_regular
    lassign [tap_chain $block clk_fast_trunk $fast_mux_net $loads [expr {$::common_trunk_stages - 1}] \
        BUFx12_ASAP7_75t_R] built ::fast_trunk_end
    tap_cells_tunable
}

# Nets behind clock gates get trees only when named
set cts_extra_args [list -clk_nets [lmap net $tree_nets {$net getName}]]

# ----------------------------------------------------------------------
# Trunk and divided trees
# ----------------------------------------------------------------------


# Register clock pins below a net, through tree buffers and clock gates
proc tree_sinks {net} {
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
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[string match *DF* $master]} {
                lappend found "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    return $found
}


# Input terms of a net
proc net_loads {net} {
    lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [continue] : $term}}
}

proc build_trunk {block} {
    set fast_terms [lmap entry [dict get $::partition_pins clk_fast] {lindex $entry 0}]
    set half_terms [lmap entry [dict get $::partition_pins clk_half] {lindex $entry 0}]
    set fast_root [lindex [dict get $::partition_pins clk_fast] 0 1]
    if {[info exists ::fast_trunk_end]} {
        set fast_root $::fast_trunk_end
    }
    set half_root [lindex [dict get $::partition_pins clk_half] 0 1]
    set partition_fast [partition_insertion clk_fast]
    set partition_half [partition_insertion clk_half]
    set targets [dict create clk_fast $::budget_fast clk_half $::budget_divided clk_quarter $::budget_quarter]

    # Partitions' pins on spines, each behind a chain that lands their
    # registers on the target with the partition's own insertion added
    tap_spine $block clk_fast_spine $fast_root $fast_terms BUFx12_ASAP7_75t_R
    set spine [[$block findInst clk_fast_spine_centre] findITerm A]
    tap_chain_to $block trunk_partition_fast $fast_root [list $spine] \
        [expr {$::budget_fast - $partition_fast}] clk_fast [list mean_pin_arrival $fast_terms clk_fast]

    tap_spine $block clk_half_spine $half_root $half_terms BUFx12_ASAP7_75t_R
    set spine [[$block findInst clk_half_spine_centre] findITerm A]
    tap_chain_to $block trunk_partition_half $half_root [list $spine] \
        [expr {$::budget_divided - $partition_half}] clk_half [list mean_pin_arrival $half_terms clk_half]

    # The strip's clk_fast trunk first reaches the divider copy at its
    # budget, and the strip's clk_fast tree continues from that point, so
    # that a strip crossing pair shares the trunk down to the copy
    set strip_net [dict get $::area_nets clk_fast strip]
    set strip_loads [net_loads $strip_net]
    set strip_pins [tree_sinks $strip_net]
    set copy_pins [lmap term $::copy_terms {expr {"[[$term getInst] getName]/[[$term getMTerm] getName]"}}]
    set copy_net [tap_chain_to $block trunk_clk_fast_copy $strip_net $::copy_terms $::budget_copy clk_fast \
        [list pins_mean $copy_pins clk_fast]]
    set ::tap_stop_nets [list [$copy_net getName]]

    # The top's own trees by area, and each clock gate's registers, delayed
    # to land on the target
    dict for {clock areas} $::area_nets {
        dict for {area net} $areas {
            set pins [tree_sinks $net]
            set loads [net_loads $net]
            if {$clock eq "clk_fast" && $area eq "strip"} {
                set net $copy_net
                set loads $strip_loads
                set pins $strip_pins
            }
            tap_chain_to $block trunk_${clock}_$area $net $loads [dict get $targets $clock] $clock \
                [list pins_mean $pins $clock] BUFx12_ASAP7_75t_R
        }
    }
    foreach entry $::gate_nets {
        lassign $entry clock net gate
        set pins [tree_sinks [[$gate findITerm GCLK] getNet]]
        tap_chain_to $block trunk_[string map {. _} [$gate getName]] $net [net_loads $net] \
            [dict get $targets $clock] $clock [list pins_mean $pins $clock]
    }
}

# ----------------------------------------------------------------------
# Crossing taps
# ----------------------------------------------------------------------

# Registers on the paths that the port budgets time stay on the balanced
# leaves
set ::budget_ports {tap_* cfg_* rpt_* scan_in* scan_out*}

proc port_registers {} {
    set found {}
    set ports [get_ports -quiet [lmap pattern $::budget_ports {list $pattern}]]
    set inputs [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
    set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
    set options {-path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint}
    foreach {side ends} [list endpoint [find_timing_paths -from $inputs {*}$options] \
                              startpoint [find_timing_paths -to $outputs {*}$options]] {
        foreach path $ends {
            set pin [get_property $path $side]
            if {![get_property $pin is_port]} {
                dict set found [get_full_name [$pin instance]] 1
            }
        }
    }
    puts "cts: [dict size $found] registers on budgeted port paths"
    return $found
}

# Register pairs of the timed paths between two different clocks, as
# {launch clock capture clock}, dividers left out
proc crossing_pairs {} {
    set pairs {}
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    foreach launch $clocks {
        foreach capture $clocks {
            if {$launch eq $capture} {
                continue
            }
            set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 \
                -unique_paths_to_endpoint]
            foreach path $paths {
                set start [get_property $path startpoint]
                set end [get_property $path endpoint]
                if {[get_property $start is_port] || [get_property $end is_port]} {
                    continue
                }
                set names {}
                foreach pin [list $start $end] {
                    set cell [$pin instance]
                    set master [get_full_name [get_property $cell liberty_cell]]
                    if {[string match *DF* $master] || [string match */$::bank_master $master]
                        || [string match */tributary $master]} {
                        lappend names [get_full_name $cell]
                    }
                }
                if {[llength $names] == 2 && ![string match u_clock_reset.divider_* [lindex $names 0]]
                    && ![string match u_strip_clocks.divider_* [lindex $names 0]]} {
                    lappend pairs [list [lindex $names 0] $launch [lindex $names 1] $capture]
                }
            }
        }
    }
    return [lsort -unique $pairs]
}

set ::bank_master fakeram7_2p_64x64

# Clock arrival of a register, a bank or, with its own insertion from its
# clock pin, a partition
proc register_arrival {name clock} {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    if {$master eq $::bank_master} {
        return [tap_arrival "$name/clk" $clock]
    }
    if {$master eq "tributary"} {
        return [expr {[tap_arrival "$name/$clock" $clock] + [partition_insertion $clock]}]
    }
    return [tap_arrival "$name/CLK" $clock]
}

# Target arrival of each crossing register. Every crossing pair must lie
# within the arrival difference that on-chip variation leaves, so each
# register goes midway between the earliest and latest of its partners,
# within its clock's window; port registers stay at the mean. The rounds
# settle chains of crossings, such as a quarter register between a
# clk_fast port register and a clk_half launcher.
proc crossing_targets {pairs fixed} {
    set partners {}
    set clock_of {}
    foreach pair $pairs {
        lassign $pair launch launch_clock capture capture_clock
        dict lappend partners $launch $capture
        dict lappend partners $capture $launch
        dict set clock_of $launch $launch_clock
        dict set clock_of $capture $capture_clock
    }
    set targets {}
    dict for {name clock} $clock_of {
        dict set targets $name [register_arrival $name $clock]
    }
    for {set round 0} {$round < 60} {incr round} {
        dict for {name clock} $clock_of {
            if {[dict exists $fixed $name]} {
                continue
            }
            set values [lmap partner [dict get $partners $name] {dict get $targets $partner}]
            set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
            lassign [dict get $::crossing_window $clock] low high
            dict set targets $name [expr {min($high, max($low, $middle))}]
        }
    }
    set ranked {}
    foreach pair $pairs {
        lassign $pair launch - capture -
        lappend ranked [list [expr {abs([dict get $targets $launch] - [dict get $targets $capture])}] $launch $capture]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set banks [llength [lsearch -all -regexp $pairs {u_bank_}]]
    puts [format "cts: %d crossing pairs (%d with a bank) over %d registers, widest target difference %.1f ps" \
        [llength $pairs] $banks [dict size $clock_of] [lindex $ranked 0 0]]
    foreach entry [lrange $ranked 0 9] {
        lassign $entry difference launch capture
        puts [format "cts:   %5.1f ps %s %.1f%s -> %s %.1f%s" $difference \
            $launch [dict get $targets $launch] [expr {[dict exists $fixed $launch] ? " fixed" : ""}] \
            $capture [dict get $targets $capture] [expr {[dict exists $fixed $capture] ? " fixed" : ""}]]
    }
    return [list $targets $clock_of]
}

proc build_crossing_taps {block} {
    set ports [port_registers]
    set fixed $ports
    foreach entry $::bank_clock_pins {
        dict set fixed [[lindex $entry 0] getName] 1
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "tributary"} {
            dict set fixed [$inst getName] 1
        }
    }
    lassign [crossing_targets [crossing_pairs] $fixed] targets clock_of
    set groups {}
    dict for {name target} $targets {
        set clock [dict get $clock_of $name]
        set inst [$block findInst $name]
        if {[dict exists $fixed $name] || abs($target - [tap_arrival "$name/CLK" $clock]) < $::crossing_keep} {
            continue
        }
        set head [[lindex [tap_upstream $inst] end] getName]
        set side [expr {[lindex [$inst getLocation] 0] < $::stack_x ? "west" : "strip"}]
        # Rounded to the step, and back inside the window where rounding
        # left it (665 ps rounds to 670)
        lassign [dict get $::crossing_window $clock] low high
        set step [expr {round($target / $::crossing_step) * $::crossing_step}]
        if {$step > $high} {
            set step [expr {$step - $::crossing_step}]
        } elseif {$step < $low} {
            set step [expr {$step + $::crossing_step}]
        }
        dict lappend groups [list $clock $head $step $side] $inst
    }
    set index 0
    dict for {key insts} $groups {
        lassign $key clock head target side
        foreach cluster [tap_clusters $insts] {
            tap_group $block crossing_tap_$index $cluster $clock $target
            incr index
        }
    }
}

# ----------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------

# Each bank's clock comes off the ungated clk_half tree near it, through a
# chain that lands it with the clk_half registers. Joined to a leaf net
# directly, its 20 fF pin at the end of the wire slowed the net past the
# bank's 320 ps limit.
proc hang_banks {block} {
    foreach entry $::bank_clock_pins {
        lassign $entry bank root
        set bank_x [[$bank getBBox] xMin]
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
            if {[string match crossing_tap_* [[[tap_driver [$clock_term getNet]] getInst] getName]]} {
                continue
            }
            if {[clock_head [$clock_term getNet]] ne $root} {
                continue
            }
            set best $inst
            set best_distance $distance
        }
        if {$best eq {}} {
            error "cts: no ungated register behind $root for [$bank getName]"
        }

        # The latest net above that register that a chain can start from
        set target $::budget_divided
        set source {}
        foreach net [tap_upstream $best] {
            if {[tap_net_arrival $net clk_half] <= $target - 2 * $::tap_last_delay} {
                set source $net
                break
            }
        }
        if {$source eq {}} {
            error "cts: no clk_half net early enough for [$bank getName]"
        }
        set name [string map {. _} [$bank getName]]_clock
        set term [$bank findITerm clk]
        tap_chain_to $block $name $source [list $term] $target clk_half \
            [list tap_arrival "[$bank getName]/clk" clk_half]
    }
}

proc level_after_tree {block} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
    build_trunk $block
    hang_banks $block
    build_crossing_taps $block

    # Legalizing moves the stacked chain cells apart, so the chains are
    # retuned on their legal places
    detailed_placement
    estimate_parasitics -placement
    tap_retune $block
    tap_save $::env(BUILD_DIR)/clock_taps.tcl
    set out [open $::env(BUILD_DIR)/clock_taps.tcl a]
    puts $out "# Cells and stage delays of the top's chains and groups"
    puts $out {source $::env(LEVEL_DIR)/tap_cells.tcl}
    close $out
    set ::clock_tree_built 0
}
