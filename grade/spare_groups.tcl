# Spare cells ahead of the clock tree

# The groups are those of the released layouts, placed in the free sites of
# the placement. Their flops hang on the clock port's net, so that the tree
# builder reaches them from ungated clock, and a change that uses one needs
# no new clock wiring and no open clock gate.
set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]

set spare_mix {}
foreach {master count} $::env(SPARE_MIX) {
    lappend spare_mix ${master}_ASAP7_75t_L $count
}
set tie_master TIELOx1_ASAP7_75t_L
set spare_pitch_y $::env(SPARE_PITCH_Y)
set spare_radius  [expr {round($::env(SPARE_MAX_DISTANCE) * [$block getDbUnitsPerMicron])}]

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
set table [open $reports/3_place_spare_groups.txt w]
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

# Clock the spare flops from the clock port
set clock_term [$block findBTerm clk]
if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    error "no net on the clock port"
}
set clock_net [$clock_term getNet]
set clocked 0
foreach inst $spare_insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    $inst setDoNotTouch 0
    [$inst findITerm CLK] connect $clock_net
    $inst setDoNotTouch 1
    incr clocked
}
if {$clocked == 0} {
    error "no spare flop to clock"
}
puts "spares: $clocked spare flops on [$clock_net getName], ahead of the clock tree"

# Check the legality of the placement with the groups in
check_placement -verbose
global_connect
check_supplies
