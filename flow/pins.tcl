# Pin placement

set pin_pitch $::env(FLOOR_PIN_PITCH)
set margin    $::env(FLOOR_PIN_MARGIN)

# Read the pin order
set pins_by_edge {west {} east {} south {} north {}}
set listed {}
set file [open $::env(FLOOR_PIN_ORDER)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line edge name
    if {![dict exists $pins_by_edge $edge]} {
        error "unknown edge $edge in the pin order"
    }
    if {[dict exists $listed $name]} {
        error "pin $name is listed twice"
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "pin $name in the pin order is not a port"
    }
    dict set listed $name $edge
    dict lappend pins_by_edge $edge $name
}
close $file
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $listed [$term getName]]} {
        error "port [$term getName] is missing from the pin order"
    }
}

# Find the free spans of an edge
# Pins stay clear of macros that meet the edge, halo included.
proc free_spans {edge length} {
    global block dbu halo margin
    set blocked {}
    set die [$block getDieArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        switch $edge {
            south { set touch [expr {[$box yMin] == [$die yMin]}] }
            north { set touch [expr {[$box yMax] == [$die yMax]}] }
            west  { set touch [expr {[$box xMin] == [$die xMin]}] }
            east  { set touch [expr {[$box xMax] == [$die xMax]}] }
        }
        if {!$touch} {
            continue
        }
        if {$edge in {south north}} {
            lappend blocked [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box xMax] / double($dbu) + $halo}]]
        } else {
            lappend blocked [list [expr {[$box yMin] / double($dbu) - $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
        }
    }
    set spans {}
    set start $margin
    foreach range [lsort -real -index 0 $blocked] {
        lassign $range low high
        if {$low > $start} {
            lappend spans [list $start $low]
        }
        set start [expr {max($start, $high)}]
    }
    if {$start < $length - $margin} {
        lappend spans [list $start [expr {$length - $margin}]]
    }
    return $spans
}

# Spread pins evenly over the free spans
# Positions run from the first end of the edge in the pin order, north
# to south on the west edge and west to east on the south edge.
proc spread_positions {spans count} {
    set total 0.0
    foreach span $spans {
        set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
    }
    set step [expr {$total / $count}]
    set positions {}
    for {set i 0} {$i < $count} {incr i} {
        set distance [expr {($i + 0.5) * $step}]
        foreach span $spans {
            lassign $span low high
            if {$distance <= $high - $low} {
                lappend positions [expr {$low + $distance}]
                break
            }
            set distance [expr {$distance - ($high - $low)}]
        }
    }
    return $positions
}

proc snap {value offset pitch} {
    return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}

# Place the west pins
set names [dict get $pins_by_edge west]
set positions [spread_positions [free_spans west $height] [llength $names]]
foreach name $names position $positions {
    set y [snap [expr {$height - $position}] 0.012 0.048]
    place_pin -pin_name $name -layer M4 -location "0 $y" -force_to_die_boundary
}

# Place the east pins
# The clock pin, listed first, sits at the middle of the edge and the rest
# follow it southwards at the pin pitch.
set y [expr {$height / 2.0}]
foreach name [dict get $pins_by_edge east] {
    place_pin -pin_name $name -layer M4 -location "$width [snap $y 0.012 0.048]" -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
}

# Place the south and north pins
foreach {edge y} [list south 0 north $height] {
    set names [dict get $pins_by_edge $edge]
    if {$names eq ""} {
        continue
    }
    set positions [spread_positions [free_spans $edge $width] [llength $names]]
    foreach name $names position $positions {
        place_pin -pin_name $name -layer M5 -location "[snap $position 0.012 0.048] $y" -force_to_die_boundary
    }
}
