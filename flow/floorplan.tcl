# ----------------------------------------------------------------------
# floorplan.tcl
# Scan swap, die, macros, pins, taps and supply grid
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

scan_swap $block $plan_scan_enable $plan_scan_exclude
tie_gate_test_enables $block $plan_scan_enable

# ----------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------

initialize_floorplan -die_area $plan_die -core_area $plan_core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $plan_signal_layers -clock $plan_signal_layers

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

foreach entry $plan_macros {
    lassign $entry name master x y orient
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "${name}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $name"
    }
    set inst [lindex $found 0]

    # The placer moves the macro by up to a track, so that its pins lie on
    # the routing tracks of their layers.
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set halo [expr {round($plan_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    lassign [$inst getLocation] placed_x placed_y
    puts [format "floorplan: %s %s at %.3f %.3f %s" $master [$inst getName] \
        [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] $orient]
}

# Channels between partitions keep no rows, so they hold no cells or taps
foreach box $plan_blockages {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $y1 || [$row_box yMax] > $y2 || [$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_y [$row_box yMin]
        set row_x1 [$row_box xMin]
        set row_x2 [$row_box xMax]
        odb::dbRow_destroy $row
        set left_sites [expr {($x1 - $row_x1) / $site_width}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL \
                $left_sites $site_width
        }
        set right_x [expr {$row_x1 + (($x2 - $row_x1 + $site_width - 1) / $site_width) * $site_width}]
        set right_sites [expr {($row_x2 - $right_x) / $site_width}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL \
                $right_sites $site_width
        }
    }
}

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

foreach entry $plan_regions {
    lassign $entry name box modules
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set gates [dict create]
    foreach gate $plan_region_gates($name) {
        dict set gates $gate 1
    }
    set members 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            continue
        }
        set inst_name [$inst getName]
        set inside [dict exists $gates $inst_name]
        foreach module $modules {
            if {[string first "$module." $inst_name] == 0} {
                set inside 1
            }
        }
        if {$inside} {
            $group addInst $inst
            incr members
        }
    }
    puts "floorplan: region $name holds $members cells"
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

read_constraints

foreach entry $plan_pins {
    lassign $entry pattern region order
    set names {}
    foreach port [get_ports -quiet $pattern] {
        lappend names [get_name $port]
    }
    if {$names eq {}} {
        error "floorplan: no port matches $pattern"
    }
    if {$order} {
        set_io_pin_constraint -pin_names $names -region $region -group -order
    } else {
        set_io_pin_constraint -pin_names $names -region $region
    }
}
lassign $plan_pin_layers horizontal_layer vertical_layer
place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $plan_halo -halo_width_y $plan_halo

# Short row pieces beside macros get no tap from tapcell, so one is put at
# the start of every row that is still without.
set tap_width [[[ord::get_db] findMaster $tap_master] getWidth]
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_has_tap 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set row_has_tap 1
                break
            }
        }
    }
    if {!$row_has_tap && [$box dx] >= 2 * $tap_width} {
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_master] "TAP_ROW_$added"]
        $tap setOrient [$row getOrient]
        $tap setLocation [expr {[$box xMin] + $tap_width}] [$box yMin]
        $tap setPlacementStatus FIXED
        incr added
    }
}
puts "floorplan: $added taps added in short rows"

# ----------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------

source $::env(LEVEL_DIR)/pdn.tcl

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db $::env(BUILD_DIR)/floorplan.odb
write_def $::env(BUILD_DIR)/floorplan.def
