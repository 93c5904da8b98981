# Floorplan

source $::env(FLOW_DIR)/setup.tcl
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]
set lanes $::env(FLOW_LANES)
set halo  $::env(FLOOR_MACRO_HALO)

# Find the macros
# Each lane owns one macro of each master, and the lane index is read
# from the generate scope in the instance path.
set macro_roles {fakeram_256x128 buffer fakeregfile_64x64 rate fakeram7_128x64 cost}
set macro_list {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_roles $master]} {
        continue
    }
    if {![regexp $::env(FLOOR_LANE_PATTERN) [$inst getName] -> lane]} {
        error "no lane index in macro [$inst getName]"
    }
    set key [dict get $macro_roles $master],$lane
    if {[dict exists $macro_list $key]} {
        error "two macros for $key: [$inst getName]"
    }
    dict set macro_list $key $inst
}
foreach role {buffer rate cost} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {![dict exists $macro_list $role,$lane]} {
            error "no $role macro in lane $lane"
        }
    }
}
if {[dict size $macro_list] != 3 * $lanes} {
    error "found [dict size $macro_list] macros, expected [expr {3 * $lanes}]"
}

# Sum the netlist area
# Plain flops are counted at the size of the scan flop that replaces them.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the outline
# The height steps by 2.16 um, a whole number of rows and of M4 tracks, so
# that the buffer macros meet the north edge with their pins on track. The
# width steps by 0.432 um, whole sites and M5 tracks. Of the steps around
# the exact size, the one nearest the target utilization is taken. A given
# outline, as for a later netlist in a frozen floorplan, is used as it is.
set ratio  $::env(FLOOR_ASPECT)
set target [expr {$::env(FLOOR_UTILIZATION) / 100.0}]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_distance $::env(FLOOR_TAP_DISTANCE)
set core_area [expr {($cell_area + $macro_area) / $target}]
for {set pass 0} {$pass < 4} {incr pass} {
    set width  [expr {sqrt($core_area / $ratio)}]
    set height [expr {$width * $ratio}]
    set taps   [expr {($height / 0.27) * (2 + ceil($width / $tap_distance))}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target}]
}
set total [expr {$cell_area + $macro_area + $taps * $tap_area}]
if {$::env(FLOOR_WIDTH) ne ""} {
    set width  $::env(FLOOR_WIDTH)
    set height $::env(FLOOR_HEIGHT)
    puts "outline given as $width x $height um"
} else {
    set best ""
    foreach rows [list [expr {floor($height / 2.16)}] [expr {ceil($height / 2.16)}]] {
        set try_height [expr {$rows * 2.16}]
        foreach sites [list [expr {floor($try_height / $ratio / 0.432)}] [expr {ceil($try_height / $ratio / 0.432)}]] {
            set try_width [expr {$sites * 0.432}]
            set miss [expr {abs($total / ($try_width * $try_height) - $target)}]
            if {abs($try_height / $try_width / $ratio - 1.0) < 0.005 && ($best eq "" || $miss < $best)} {
                set best $miss
                set height [format %.3f $try_height]
                set width  [format %.3f $try_width]
            }
        }
    }
}
puts [format "outline %.3f x %.3f um, ratio %.4f" $width $height [expr {$height / $width}]]
puts [format "area: cells %.1f, taps %.1f, macros %.1f um2, planned utilization %.2f%%" \
    $cell_area [expr {$taps * $tap_area}] $macro_area \
    [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]]

# Make the die and rows
# Core and die coincide, so that macros flush with the die edge leave no
# short rows behind them.
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" \
    -site asap7sc7p5t
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) \
    -clock $::env(FLOW_MIN_CLOCK_LAYER)-$::env(FLOW_MAX_LAYER)

# Divide the width into strip and lane columns
set strip [expr {round($::env(FLOOR_STRIP) / 0.432) * 0.432}]
set column [expr {($width - $strip) / $lanes}]
puts [format "west strip %.3f um, lane columns %.3f um" $strip $column]

# Place the macros
# Every macro stands at the east side of its column in R0, so its pins on
# the west edge face the slot of its own port registers.
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == $lanes - 1} {
        set east $width
    } else {
        set east [expr {round(($strip + ($lane + 1) * $column) / 0.048) * 0.048}]
    }
    set buffer [dict get $macro_list buffer,$lane]
    set rate   [dict get $macro_list rate,$lane]
    set cost   [dict get $macro_list cost,$lane]
    set buffer_size [list [expr {[[$buffer getMaster] getWidth] / double($dbu)}] \
                          [expr {[[$buffer getMaster] getHeight] / double($dbu)}]]
    set rate_width [expr {[[$rate getMaster] getWidth] / double($dbu)}]
    set cost_size [list [expr {[[$cost getMaster] getWidth] / double($dbu)}] \
                        [expr {[[$cost getMaster] getHeight] / double($dbu)}]]

    set x [expr {$east - [lindex $buffer_size 0]}]
    set y [expr {$height - [lindex $buffer_size 1]}]
    place_macro -macro_name [$buffer getName] -location "$x $y" -orientation R0 -exact
    set x [expr {$east - [lindex $cost_size 0]}]
    place_macro -macro_name [$cost getName] -location "$x 0" -orientation R0 -exact
    set x [expr {$east - $rate_width}]
    set y [lindex $cost_size 1]
    place_macro -macro_name [$rate getName] -location "$x $y" -orientation R0 -exact

    set slot [expr {$column - [lindex $buffer_size 0] - 2 * $halo}]
    puts [format "lane %d: column east edge %.3f um, buffer slot %.3f um of rows" $lane $east $slot]
    if {$slot < 14.0} {
        puts "warning: lane $lane slot is under 14 um and will get no taps"
    }
}
foreach inst [dict values $macro_list] {
    $inst setPlacementStatus FIRM
}

# Insert taps
# Rows are cut back by the halo around every macro, which is the keep-out
# for standard cells.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo -halo_width_y $halo

# Swap in scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

# Place the pins
source $::env(FLOW_DIR)/pins.tcl

# Save the floorplan
report_design_area
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
