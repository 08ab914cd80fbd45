# ----------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching and detailed placement
# ----------------------------------------------------------------------

set ::env(START_DB) $::env(BUILD_DIR)/floorplan.odb
source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Macros and supply
# ----------------------------------------------------------------------

check_macros $block
check_supply $block

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

global_placement -density $::env(PLACE_DENSITY) -timing_driven -skip_io

# The regions have drawn their modules into the west channel and the south
# band. They go now, because port, repair and scan cells join no group and
# would be kept out of them, far from the cells they serve.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------
# Scan chains and port buffers
# ----------------------------------------------------------------------

# Crossing registers will sit on offset clock taps, so the chains keep
# them apart behind lockup latches.
source $::env(FLOW_DIR)/clock_taps.tcl
set offset [offset_registers]
puts "scan_stitch: [dict size $offset] crossing registers on offset taps"
scan_stitch $block $plan_scan_chains $plan_scan_in $plan_scan_out $::env(BUILD_DIR)/scan_chains.json \
    $offset $plan_scan_tail
buffer_ports -inputs -outputs
global_connect
global_placement -density $::env(PLACE_DENSITY) -incremental -skip_io

# Clock generation back beside the clk_fast pin. Drawn by the divided
# logic, the placer puts the clock muxes in the strip, a die's width from
# the divider and from the partitions' clock pins. A divider copy for the
# strip goes to the strip's clock entry.
# The incremental placement may draw a region's registers back across the
# stack towards the logic that feeds them, or across the edge between two
# regions of the strip. Each cell of a region's modules outside its region
# goes to the nearest point of it, so that the clock of its region reaches
# it.
proc return_region_cells {block regions} {
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach entry $regions {
        lassign $entry name box modules
        lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
        # A returned cell goes two rows inside, so that legalizing keeps it there
        set inset [expr {round(2 * 0.270 * $dbu)}]
        foreach inst [$block getInsts] {
            if {[$inst isBlock]} {
                continue
            }
            set inst_name [$inst getName]
            set member 0
            foreach module $modules {
                if {[string first "$module." $inst_name] == 0} {
                    set member 1
                    break
                }
            }
            if {!$member} {
                continue
            }
            lassign [$inst getLocation] x y
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set new_x [expr {min(max($x, $x1 + $inset), $x2 - $width - $inset)}]
            set new_y [expr {min(max($y, $y1 + $inset), $y2 - $height - $inset)}]
            if {$x >= $x1 && $x + $width <= $x2 && $y >= $y1 && $y + $height <= $y2} {
                continue
            }
            $inst setLocation $new_x $new_y
            incr moved
        }
    }
    puts "place: $moved cells returned to their regions"
}

if {[info exists plan_return_regions]} {
    return_region_cells $block $plan_return_regions
}

proc place_clock_cells {block patterns point} {
    lassign $point x y
    set dbu [$block getDbUnitsPerMicron]
    set clock_insts {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend clock_insts $inst
                break
            }
        }
    }

    # The inverter that synthesis put between a divider flop and its clock
    # buffer has no name of its own: it goes with the buffer it drives.
    foreach inst $clock_insts {
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set driver [tap_driver [[$inst findITerm A] getNet]]
            if {$driver ne {} && [string match INV* [[[$driver getInst] getMaster] getName]]} {
                lappend clock_insts [$driver getInst]
            }
        }
    }
    foreach inst $clock_insts {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
    puts "place: [llength $clock_insts] clock generation cells at $x $y"
}

if {$plan_clock_cells ne {}} {
    place_clock_cells $block $plan_clock_cells $plan_clock_point
}
if {[info exists plan_strip_clock_cells] && $plan_strip_clock_cells ne {}} {
    place_clock_cells $block $plan_strip_clock_cells $plan_strip_clock_point
}

# Scan inputs are open until the chains are stitched, so the constraints
# are checked only here.
check_constraints $::env(BUILD_DIR)/reports/check_setup.txt

# ----------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
check_supply $block

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl
report_level_timing $::env(BUILD_DIR)/reports/place_timing.txt

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def
write_verilog $::env(BUILD_DIR)/place.v
