# Routing use in the macro channels

# Reads the global route's cell grid from a database and reports, for the
# west strip and for each lane's channels, slot mouths and macro tops, the
# share of the routing capacity in use on each layer.
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "no global route grid in $::env(FLOW_FROM)"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set lanes $::env(FLOW_LANES)
set layers {M2 M3 M4 M5 M6 M7}

# Find the macros of each lane
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp $::env(FLOOR_LANE_PATTERN) [$inst getName] -> lane]} {
        error "no lane index in macro [$inst getName]"
    }
    set box [$inst getBBox]
    set role [dict get {fakeram_256x128 buffer fakeregfile_64x64 rate fakeram7_128x64 cost} [[$inst getMaster] getName]]
    set macro_box($role,$lane) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Sum capacity and use of the grid cells whose centres lie in a box
proc region {name x0 y0 x1 y1} {
    global grid grid_x grid_y layers tech dbu
    set line [format "%-26s %7.2f %7.2f %7.2f %7.2f" $name $x0 $y0 $x1 $y1]
    set worst 0.0
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        set capacity 0
        set usage 0
        set full 0
        set cells 0
        for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
            set x [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2.0 / $dbu}]
            if {$x < $x0 || $x >= $x1} {
                continue
            }
            for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
                set y [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2.0 / $dbu}]
                if {$y < $y0 || $y >= $y1} {
                    continue
                }
                set cell_capacity [$grid getCapacity $layer $i $j]
                set cell_usage [$grid getUsage $layer $i $j]
                incr cells
                set capacity [expr {$capacity + $cell_capacity}]
                set usage [expr {$usage + $cell_usage}]
                if {$cell_capacity > 0 && $cell_usage >= 0.9 * $cell_capacity} {
                    incr full
                }
            }
        }
        if {$cells == 0} {
            error "region $name holds no grid cell"
        }
        set share [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
        set worst [expr {max($worst, $share)}]
        append line [format " %s %5.1f%% (%d)" $layer_name $share $full]
    }
    puts "channel $line"
    return $worst
}

puts "channel report: [llength $grid_x] x [llength $grid_y] grid lines, use in % of capacity, (cells at 90% or more)"
puts [format "channel %-26s %7s %7s %7s %7s" region x0 y0 x1 y1]
set strip [expr {round($::env(FLOOR_STRIP) / 0.432) * 0.432}]
set column [expr {($width - $strip) / $lanes}]
region "west strip" 0 0 $strip $height

# Report each lane's column, band by band
for {set lane 0} {$lane < $lanes} {incr lane} {
    set west [expr {$strip + $lane * $column}]
    lassign $macro_box(buffer,$lane) bx0 by0 bx1 by1
    lassign $macro_box(cost,$lane) cx0 cy0 cx1 cy1
    lassign $macro_box(rate,$lane) rx0 ry0 rx1 ry1
    set south_top [expr {max($cy1, $ry1)}]
    set south_west [expr {min($cx0, $rx0)}]
    region "lane $lane north channel" $west $by0 $bx0 $height
    region "lane $lane slot mouth" $west [expr {$by0 - 5.0}] $bx0 [expr {$by0 + 5.0}]
    region "lane $lane over buffer" $bx0 $by0 $bx1 $by1
    region "lane $lane middle band" $west $south_top $bx1 $by0
    region "lane $lane south channel" $west 0 $south_west $south_top
    region "lane $lane over cost, rate" $south_west 0 $rx1 $south_top
}
puts "channel report: done"
