# ----------------------------------------------------------------------
# tap_cells.tcl
# Cells of the top's clock chains and tap groups
# ----------------------------------------------------------------------

# Sourced after the shared clock_taps.tcl by the top's tree stage, and by
# the global route and final stages through the saved chains.
#
# The clock ECO on the routed wires (eco.tcl) lands each chain and group
# by swapping its cells to other threshold flavours of the same footprint.
# A BUFx4 stage takes about 41 ps at SS in the regular flavour, 32 in the
# low and 27 in the super-low one, so a cell of the regular flavour can
# only be made faster, and one of the low flavour either way. Three sets
# of cells follow from runs 151 to 155 (record 039):
#
# - The chains of the divided clocks, their gates and the banks are built
#   wholly of low cells. They carry the strip's clk_half and clk_quarter
#   trees and the fit_engine gate, which landed up to 20 ps early on the
#   routed wires where a regular chain could not be slowed (run 151).
# - Tap groups keep regular stages, with their last cell and the stage
#   ahead of it in the low flavour. Groups built wholly of low cells took
#   twice the tap cells, their stages being shorter, and 0.36 mW more at the
#   workload (run 152).
# - The clk_fast chains, those to the partitions' pins and the common trunk
#   ahead of the dividers stay wholly regular. The low flavour slows less
#   from FF to SS than the regular one (a BUFx4 stage 15.0 against 17.9 ps
#   at FF), so chains of low cells balanced at SS arrive later at FF than
#   the regular trees beside them: a low pin chain took the partitions'
#   clk_fast pins 10 ps later against their clk_half pins at FF in shift
#   (the flat check's shift hold -6.5 ps on a read_count to read_data pair
#   inside a partition, which the top's session cannot see), and low
#   clk_fast chains took the stream input's port registers later against
#   the partitions' registers that set the ports' mean arrival (flat input
#   hold -2.7 ps at FF, run 153).

proc tap_cells_of {flavour} {
    set ::tap_chain_last_cells {}
    foreach size {2 3 4 6f 8 10 12 16f} {
        lappend ::tap_chain_last_cells BUFx${size}_ASAP7_75t_$flavour
    }
    set ::tap_group_last_cells [lrange $::tap_chain_last_cells 4 end]
    set ::tap_last_cell BUFx8_ASAP7_75t_$flavour
}

# Wholly regular
proc tap_cells_regular {} {
    tap_cells_of R
    set ::tap_stage_cell  BUFx4_ASAP7_75t_R
    set ::tap_stage_delay 40.0
    set ::tap_last_delay  45.0
}

# Wholly low
proc tap_cells_low {} {
    tap_cells_of L
    set ::tap_stage_cell  BUFx4_ASAP7_75t_L
    set ::tap_stage_delay 32.0
    set ::tap_last_delay  36.0
}

# Regular stages with low last cells, for the tap groups
proc tap_cells_tunable {} {
    tap_cells_of L
    set ::tap_stage_cell  BUFx4_ASAP7_75t_R
    set ::tap_stage_delay 40.0
    set ::tap_last_delay  38.0
}

proc tap_chain_regular {name clock} {
    expr {$clock eq "clk_fast" || [string match trunk_partition_* $name]}
}

# Area roots of the divided clocks and their gates are low
proc area_root_cell {clock} {
    expr {$clock eq "clk_fast" ? "BUFx12_ASAP7_75t_R" : "BUFx12_ASAP7_75t_L"}
}

tap_cells_tunable

# A chain is built with its own set of cells
if {[info commands tap_chain_to_shared] eq {}} {
    rename tap_chain_to tap_chain_to_shared
    proc tap_chain_to {block name source terms target clock measure {last_cell {}}} {
        if {[tap_chain_regular $name $clock]} {
            tap_cells_regular
        } else {
            tap_cells_low
        }
        if {$last_cell ne {}} {
            set last_cell [string range $last_cell 0 end-1][string index $::tap_stage_cell end]
        }
        set net [tap_chain_to_shared $block $name $source $terms $target $clock $measure $last_cell]
        tap_cells_tunable
        return $net
    }
}

# The shared retune takes every chain and group with one set of cells: the
# chains are retuned a set at a time, then the groups
if {[info commands tap_retune_shared] eq {}} {
    rename tap_retune tap_retune_shared
    proc tap_retune {block} {
        set chains [array get ::tap_chains]
        set groups [array get ::tap_groups]
        set done {}
        foreach set {regular low} {
            array unset ::tap_chains
            array unset ::tap_groups
            foreach {name value} $chains {
                if {[tap_chain_regular $name [lindex $value 3]] == ($set eq "regular")} {
                    set ::tap_chains($name) $value
                }
            }
            tap_cells_$set
            tap_retune_shared $block
            lappend done {*}[array get ::tap_chains]
        }
        array unset ::tap_chains
        array set ::tap_groups $groups
        tap_cells_tunable
        tap_retune_shared $block
        array set ::tap_chains $done
    }
}
