# Placement regions

# Fence the west strip and the lane columns for global placement
# The regions tile the core, so every instance must belong to one of them.
# They hold only while the placer spreads the cells, and are removed before
# repair, so that later buffers may go anywhere.
set die [$block getDieArea]
set core [$block getCoreArea]
set strip_edge [expr {[$core xMin] + int($::env(FLOOR_STRIP) * 1000)}]
set column [expr {([$core xMax] - $strip_edge) / $::env(FLOW_LANES)}]

set strip_region [odb::dbRegion_create $block west_strip]
$strip_region setRegionType EXCLUSIVE
odb::dbBox_create $strip_region [$core xMin] [$core yMin] $strip_edge [$core yMax]
set strip_group [odb::dbGroup_create $strip_region west_strip]

set lane_groups {}
for {set lane 0} {$lane < $::env(FLOW_LANES)} {incr lane} {
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType EXCLUSIVE
    set x0 [expr {$strip_edge + $lane * $column}]
    odb::dbBox_create $region $x0 [$core yMin] [expr {$x0 + $column}] [$core yMax]
    lappend lane_groups [odb::dbGroup_create $region lane_$lane]
}

# Put each instance in its lane or the strip
proc assign_regions {} {
    global block strip_group lane_groups
    set counts [lrepeat [expr {[llength $lane_groups] + 1}] 0]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[regexp $::env(FLOOR_LANE_PATTERN) [$inst getName] -> lane]} {
            [lindex $lane_groups $lane] addInst $inst
            lset counts $lane [expr {[lindex $counts $lane] + 1}]
        } else {
            $strip_group addInst $inst
            lset counts end [expr {[lindex $counts end] + 1}]
        }
    }
    puts "regions: lanes [lrange $counts 0 end-1], west strip [lindex $counts end] instances added"
}
assign_regions
