# Spare cells on the routed layout

source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]

# Group contents
# Each group holds the cells that a late change of this design is likely
# to need, named in the specification. Every data input of a group is tied
# low through the group's own tie cell, and every output is left open. The
# spare flops take their clock from the nearest leaf net of the clock tree,
# so that they are timed like every other register and a change can use
# them without new clock wiring.
set spare_mix {}
foreach {master count} $::env(SPARE_MIX) {
    lappend spare_mix ${master}_ASAP7_75t_L $count
}
set tie_master TIELOx1_ASAP7_75t_L
set spare_pitch_y $::env(SPARE_PITCH_Y)
set spare_radius  [expr {round($::env(SPARE_MAX_DISTANCE) * [$block getDbUnitsPerMicron])}]

# Clear the fill
# The fillers are placed again at the end, around the new cells.
remove_fillers

# Map the used sites of each row
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set core [$block getCoreArea]
set core_y0 [$core yMin]
array set used {}
foreach row $rows {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $core_y0) / $row_height}]
    lappend row_of($index) $row
}
proc mark_used {xlo ylo xhi yhi} {
    global used core_y0 row_height
    set first [expr {max(0, ($ylo - $core_y0) / $row_height)}]
    set last  [expr {($yhi - $core_y0 - 1) / $row_height}]
    for {set r $first} {$r <= $last} {incr r} {
        lappend used($r) [list $xlo $xhi]
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    mark_used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    mark_used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Find the free site nearest to x in row r that fits width
proc nearest_free {r x width} {
    global used row_of site_width
    if {![info exists row_of($r)]} {
        return {}
    }
    set busy [lsort -integer -index 0 [expr {[info exists used($r)] ? $used($r) : {}}]]
    set best {}

    # Rows are cut by the macros, so a row index can hold several segments
    foreach row $row_of($r) {
        set box [$row getBBox]
        set origin [$box xMin]
        set end [$box xMax]
        set cursor $origin
        foreach span [concat $busy [list [list $end $end]]] {
            lassign $span lo hi
            set lo [expr {min($lo, $end)}]
            if {$lo - $cursor >= $width} {
                set want [expr {$origin + round(double($x - $width / 2 - $origin) / $site_width) * $site_width}]
                set want [expr {max($cursor, min($want, $lo - $width))}]
                set want [expr {$origin + int(ceil(double($want - $origin) / $site_width)) * $site_width}]
                if {$want + $width <= $lo && ($best eq {} || abs($want + $width / 2 - $x) < abs([lindex $best 0] + $width / 2 - $x))} {
                    set best [list $want $row]
                }
            }
            set cursor [expr {max($cursor, $hi)}]
            if {$cursor >= $end} {
                break
            }
        }
    }
    return $best
}

# Place one cell as near to a point as the free sites allow
proc place_near {inst cx cy} {
    global used row_of row_height core_y0 spare_radius
    set master [$inst getMaster]
    set width [$master getWidth]
    set centre_row [expr {($cy - $core_y0) / $row_height}]
    set best {}
    for {set step 0} {$step * $row_height <= $spare_radius} {incr step} {
        foreach r [lsort -unique [list [expr {$centre_row - $step}] [expr {$centre_row + $step}]]] {
            set found [nearest_free $r $cx $width]
            if {$found eq {}} {
                continue
            }
            lassign $found x row
            set y [expr {$core_y0 + $r * $row_height}]
            set distance [expr {abs($x + $width / 2 - $cx) + abs($y + $row_height / 2 - $cy)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $x $r $row]
            }
        }
        if {$best ne {} && [lindex $best 0] < ($step + 1) * $row_height} {
            break
        }
    }
    if {$best eq {}} {
        error "no free site for [$inst getName] within $::env(SPARE_MAX_DISTANCE) um of ($cx, $cy)"
    }
    lassign $best distance x r row
    set y [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend used($r) [list $x [expr {$x + $width}]]
    return [list $x $y]
}

# Lay out the grid
# Columns follow the floorplan: one in the west strip and two in each lane
# column, which runs from the strip or the previous lane's macros to the
# right edge of the lane's own macros. Rows are spread evenly over the core.
set strip [expr {round($::env(FLOOR_STRIP) * [$block getDbUnitsPerMicron])}]
set core_x0 [$core xMin]
set columns [list [expr {$core_x0 + $strip / 2}]]
set left [expr {$core_x0 + $strip}]
set lane 0
while {[set macro [$block findInst "gen_lane\[$lane\].u_lane.u_coef_buf.u_macro"]] ne "NULL"} {
    set right [[$macro getBBox] xMax]
    set width [expr {$right - $left}]
    lappend columns [expr {$left + $width / 4}] [expr {$left + 3 * $width / 4}]
    set left $right
    incr lane
}
if {$lane == 0} {
    error "no lane macros found"
}
set pitch_y [expr {round($spare_pitch_y * [$block getDbUnitsPerMicron])}]
set group_rows [expr {max(1, round(double([$core dy]) / $pitch_y))}]
set step_y [expr {[$core dy] / $group_rows}]
puts "spares: [llength $columns] columns, $group_rows rows of groups"

# Place the groups
set group 0
set spare_insts {}
set group_centres {}
for {set gy 0} {$gy < $group_rows} {incr gy} {
    set cy [expr {[$core yMin] + $gy * $step_y + $step_y / 2}]
    foreach cx $columns {
        set prefix "spare_g${group}"
        set net [odb::dbNet_create $block "${prefix}_tie_lo"]
        set members {}
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] "${prefix}_tie"]
        place_near $tie $cx $cy
        lappend members $tie
        [$tie findITerm L] connect $net
        foreach {master count} $spare_mix {
            set lib_master [$db findMaster $master]
            if {$lib_master eq "NULL"} {
                error "no master $master"
            }
            for {set i 0} {$i < $count} {incr i} {
                set name "${prefix}_[regsub {_ASAP7_75t_L$} $master {}]_$i"
                set inst [odb::dbInst_create $block $lib_master $name]
                place_near $inst $cx $cy
                lappend members $inst
                lappend spare_insts $inst
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                        $iterm connect $net
                    }
                }
            }
        }

        # Record the group's centre of mass
        set sx 0
        set sy 0
        foreach inst $members {
            set box [$inst getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
            $inst setDoNotTouch 1
        }
        $net setDoNotTouch 1
        set n [llength $members]
        lappend group_centres [list $group [expr {$sx / $n}] [expr {$sy / $n}] $n $cx $cy]
        incr group
    }
}
global_connect
puts "spares: $group groups, [llength $spare_insts] spare cells and $group tie cells"

# Write the group table
set units [expr {double([$block getDbUnitsPerMicron])}]
set table [open $reports/7_spares_groups.txt w]
puts $table "group x_um y_um cells grid_x_um grid_y_um"
foreach centre $group_centres {
    lassign $centre g gx gy n cx cy
    puts $table [format "%d %.2f %.2f %d %.2f %.2f" $g [expr {$gx / $units}] [expr {$gy / $units}] $n \
        [expr {$cx / $units}] [expr {$cy / $units}]]
}
close $table

# Check the distance of every design cell to its nearest group
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match spare_g* $name] || [$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    foreach centre $group_centres {
        lassign $centre g gx gy
        set d [expr {hypot($x - $gx, $y - $gy)}]
        if {$nearest eq {} || $d < $nearest} {
            set nearest $d
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_name $name
    }
}
set worst_um [expr {$worst / $units}]
puts [format "spares: farthest design cell %s is %.1f um from a group" $worst_name $worst_um]
if {$worst_um > $::env(SPARE_MAX_DISTANCE_CELL)} {
    error "a design cell is more than $::env(SPARE_MAX_DISTANCE_CELL) um from the nearest spare group"
}

# Route the tie nets
# Only the new tie nets have no wires, so the incremental router leaves the
# rest of the routing as it was.
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) \
    -clock $::env(FLOW_MIN_CLOCK_LAYER)-$::env(FLOW_MAX_LAYER)
global_route -start_incremental

# Clock the spare flops
# A leaf is a net of the clock tree that clocks design flops, gated or not.
# Each spare flop joins the leaf whose driver is nearest; a change that uses
# it may move its clock pin to another leaf by metal. Those leaves are
# routed again.
set leaves {}
set seen {}
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}
if {[llength $leaves] == 0} {
    error "no leaf of the clock tree found"
}
set clocked {}
foreach inst $spare_insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach leaf $leaves {
        lassign $leaf net lx ly
        set d [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq {} || $d < [lindex $best 0]} {
            set best [list $d $net]
        }
    }
    set net [lindex $best 1]
    $inst setDoNotTouch 0
    [$inst findITerm CLK] connect $net
    $inst setDoNotTouch 1
    dict set clocked [$net getName] $net
}
dict for {name net} $clocked {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "spares: [llength $leaves] clock leaves, [dict size $clocked] of them clock spare flops"
set list [open $reports/7_spares_clock_nets.txt w]
puts $list [join [lsort [dict keys $clocked]] \n]
close $list

global_route -end_incremental
detailed_route -output_drc $reports/7_spares_drc.rpt -verbose 1

# Refill and save
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_supplies
write_db $results/7_spares.odb
write_def $results/7_spares.def
write_verilog $results/7_spares.v
write_sdc $results/7_spares.sdc

# Extract and time both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/7_spares.spef
read_spef $results/7_spares.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_spares_electrical.rpt
