# Faulty copy of a layout

# Moves the first macro by one placement site, or shortens the first M9
# strap of VDD by 1 um, and writes the copy.
set fault $::env(COMPARE_FAULT)
read_db $::env(COMPARE_DB)
set block [ord::get_db_block]

switch -- $fault {
    macro {
        # Move the first macro east by one site
        set macros {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend macros [list [$inst getName] $inst]
            }
        }
        if {[llength $macros] == 0} {
            error "no macro in $::env(COMPARE_DB)"
        }
        set inst [lindex [lsort -index 0 $macros] 0 1]
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        lassign [$inst getLocation] x y
        # Lift the fixed status for the move, since the database refuses
        # to move a FIRM instance
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $site_width}] $y
        $inst setPlacementStatus $status
        puts "fault: moved [$inst getName] from ($x $y) to ([join [$inst getLocation]])"
    }
    strap {
        # Shorten the first M9 strap of VDD at its far end
        set straps {}
        foreach swire [[$block findNet VDD] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box $swire]
                }
            }
        }
        if {[llength $straps] == 0} {
            error "no M9 strap of VDD in $::env(COMPARE_DB)"
        }
        lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $straps]] 0] x0 y0 x1 y1 box swire
        set cut [expr {round([$block getDbUnitsPerMicron])}]
        if {$x1 - $x0 > $y1 - $y0} {
            set short [list $x0 $y0 [expr {$x1 - $cut}] $y1]
        } else {
            set short [list $x0 $y0 $x1 [expr {$y1 - $cut}]]
        }
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer {*}$short $shape
        puts "fault: shortened the M9 strap of VDD ($x0 $y0 $x1 $y1) to ([join $short])"
    }
    default {
        error "unknown fault $fault"
    }
}

write_db $::env(COMPARE_FAULT_DB)
puts "fault: wrote $::env(COMPARE_FAULT_DB)"
