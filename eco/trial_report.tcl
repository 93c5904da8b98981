# Trial placement report

source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set lanes  $::env(FLOW_LANES)
puts "trial report: $results/$::env(FLOW_FROM).odb"
puts [format "outline %.3f x %.3f um" $width $height]

# Count cells and flops
# Taps and fill have no function and are left out of the count.
set cells 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
    }
    incr cells
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        incr flops
    }
}
puts [format "cells %d, flops %d, utilization %.2f%% (cells and taps %.1f um2, macros %.1f um2)" \
    $cells $flops [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] $cell_area $macro_area]

# Time the placement at the slow corner
estimate_parasitics -placement
puts [format "setup WNS %.1f ps, TNS %.1f ps at the slow corner" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
report_worst_slack -max
report_tns

# Time the ACS loop of each lane
# The loop runs from the path-cost registers through the add-compare-select
# back to the same registers, so both ends are these registers.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set registers [get_cells -quiet "gen_lane\[$lane\].u_lane.u_trellis.path_cost*"]
    if {[llength $registers] == 0} {
        set registers [get_cells -quiet -regexp ".*gen_lane.$lane.\\.u_lane\\.u_trellis\\.path_cost.*"]
    }
    if {[llength $registers] == 0} {
        error "no path-cost registers found in lane $lane"
    }
    set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no timed path through the path-cost registers of lane $lane"
    }
    set path [lindex $paths 0]
    puts [format "lane %d ACS loop: %d registers, slack %.1f ps, from %s to %s" $lane [llength $registers] \
        [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
# Time the quantizer outputs, which the choice of L* drives
set registers [get_cells -quiet -regexp {.*u_quantizer\.qz_(nz|level|class|dist_level|lambda_escape).*}]
if {[llength $registers] == 0} {
    error "no quantizer output registers found"
}
set path [lindex [find_timing_paths -to $registers -path_delay max] 0]
puts [format "quantizer outputs: %d registers, slack %.1f ps, from %s to %s" [llength $registers] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]

set registers [get_cells -quiet -regexp {.*u_trellis\.path_cost.*}]
report_checks -from $registers -to $registers -path_delay max -format full_clock_expanded \
    > $reports/trial_acs_loop.rpt

# Measure the density of each lane column
# Columns are cut as the floorplan cuts them. Free area leaves out the
# macros and their halos. Peak density is read over square bins of 8.64 um.
set halo   $::env(FLOOR_MACRO_HALO)
set strip  [expr {round($::env(FLOOR_STRIP) / 0.432) * 0.432}]
set column [expr {($width - $strip) / $lanes}]
set bin    8.64
for {set lane 0} {$lane < $lanes} {incr lane} {
    set west [expr {$strip + $lane * $column}]
    set east [expr {$west + $column}]
    set used 0.0
    set blocked 0.0
    set bins [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set x0 [expr {max($x0 - $halo, $west)}]
            set x1 [expr {min($x1 + $halo, $east)}]
            set y0 [expr {max($y0 - $halo, 0.0)}]
            set y1 [expr {min($y1 + $halo, $height)}]
            if {$x1 > $x0 && $y1 > $y0} {
                set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0)}]
            }
            continue
        }
        set center [expr {($x0 + $x1) / 2.0}]
        if {$center < $west || $center >= $east} {
            continue
        }
        set area [expr {($x1 - $x0) * ($y1 - $y0)}]
        set used [expr {$used + $area}]
        set key [expr {int(($center - $west) / $bin)}],[expr {int(($y0 + $y1) / 2.0 / $bin)}]
        if {![dict exists $bins $key]} {
            dict set bins $key 0.0
        }
        dict set bins $key [expr {[dict get $bins $key] + $area}]
    }
    set peak 0.0
    dict for {key area} $bins {
        set peak [expr {max($peak, $area / ($bin * $bin))}]
    }
    puts [format "lane %d column %.3f to %.3f um: density %.1f%% of %.1f um2 free, peak bin %.1f%%" \
        $lane $west $east [expr {100.0 * $used / ($column * $height - $blocked)}] \
        [expr {$column * $height - $blocked}] [expr {100.0 * $peak}]]
}
