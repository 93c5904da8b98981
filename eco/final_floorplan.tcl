# Final floorplan in the base frame

source $::env(FLOW_DIR)/setup.tcl
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$tech getDbUnitsPerMicron]
set halo  $::env(FLOOR_MACRO_HALO)

# Read the frame queried from the base layout
source $::env(FINAL_FRAME)
if {$frame_dbu != $dbu} {
    error "the base frame has $frame_dbu units per micron, this database $dbu"
}
proc microns {values} {
    global dbu
    set result {}
    foreach value $values {
        lappend result [format %.3f [expr {$value / double($dbu)}]]
    }
    return $result
}

# Make the die and rows of the base
initialize_floorplan -die_area [microns $frame_die] -core_area [microns $frame_core] -site asap7sc7p5t
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) \
    -clock $::env(FLOW_MIN_CLOCK_LAYER)-$::env(FLOW_MAX_LAYER)

# Place the macros where the base has them
set placed {}
foreach macro $frame_macros {
    lassign $macro name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "base macro $name is not in the final netlist"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "macro $name is a [[$inst getMaster] getName] here and a $master in the base"
    }
    place_macro -macro_name $name -location [microns [list $x $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed $name
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
        error "macro [$inst getName] has no place in the base frame"
    }
}

# Insert taps as the base floorplan does
tapcell -distance $::env(FLOOR_TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo -halo_width_y $halo

# Prove rows and taps equal to the base
# Lists are compared entry by entry, because the text of the frame file
# breaks its lists over lines.
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend rows [list [$row getName] [[$row getSite] getName] $x $y [$row getOrient] \
        [$row getDirection] [$row getSiteCount] [$row getSpacing]]
}
proc same_entries {mine theirs} {
    if {[llength $mine] != [llength $theirs]} {
        return 0
    }
    foreach entry $mine other $theirs {
        if {$entry ne $other} {
            puts "first difference: $entry against the base's $other"
            return 0
        }
    }
    return 1
}
if {![same_entries $rows $frame_rows]} {
    error "the rows differ from the base: [llength $rows] here, [llength $frame_rows] there"
}
set taps {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend taps [list [$inst getName] $x $y [$inst getOrient]]
    }
}
if {![same_entries [lsort -index 0 $taps] $frame_taps]} {
    error "the taps differ from the base: [llength $taps] here, [llength $frame_taps] there"
}
puts "rows and taps: [llength $rows] rows and [llength $taps] taps equal to the base"

# Swap in scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

# Place the pins on the base shapes
set pins 0
foreach pin $frame_pins {
    lassign $pin name direction layer_name x0 y0 x1 y1 status
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "base pin $name is not a port of the final netlist"
    }
    if {[$term getIoType] ne $direction} {
        error "pin $name is [$term getIoType] here and $direction in the base"
    }
    set bpin [odb::dbBPin_create $term]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus $status
    incr pins
}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [llength [$term getBPins]] == 0} {
        error "port [$term getName] has no pin in the base frame"
    }
}
puts "pins: $pins shapes copied from the base"

# Save the floorplan
report_design_area
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
