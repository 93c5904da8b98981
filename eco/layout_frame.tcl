# Frame of a routed layout

read_db $::env(FRAME_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Write a list one entry a line
proc write_list {channel name entries} {
    puts $channel "set $name {"
    foreach entry $entries {
        puts $channel "    [list $entry]"
    }
    puts $channel "}"
}

# Query the outline and rows
set frame [open $::env(FRAME_FILE).new w]
puts $frame "# Frame of [file normalize $::env(FRAME_DB)], written by eco/layout_frame.tcl"
puts $frame "set frame_dbu $dbu"
set die  [$block getDieArea]
set core [$block getCoreArea]
puts $frame "set frame_die {[$die xMin] [$die yMin] [$die xMax] [$die yMax]}"
puts $frame "set frame_core {[$core xMin] [$core yMin] [$core xMax] [$core yMax]}"
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend rows [list [$row getName] [[$row getSite] getName] $x $y [$row getOrient] \
        [$row getDirection] [$row getSiteCount] [$row getSpacing]]
}
write_list $frame frame_rows $rows

# Query the macros and taps
set macros {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    if {[$master isBlock]} {
        lappend macros [list [$inst getName] [$master getName] $x $y [$inst getOrient]]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        lappend taps [list [$inst getName] $x $y [$inst getOrient]]
    }
}
write_list $frame frame_macros [lsort -index 0 $macros]
write_list $frame frame_taps [lsort -index 0 $taps]

# Query the pins
set pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pins [list [$term getName] [$term getIoType] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
        }
    }
}
write_list $frame frame_pins [lsort -index 0 $pins]
close $frame
file rename -force $::env(FRAME_FILE).new $::env(FRAME_FILE)
puts "frame: die [expr {([$die xMax] - [$die xMin]) / double($dbu)}] x [expr {([$die yMax] - [$die yMin]) / double($dbu)}] um, rows [llength $rows], macros [llength $macros], taps [llength $taps], pins [llength $pins]"
