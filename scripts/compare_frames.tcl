# Compare of two layout frames

# Options: -grid_layers compares only the grid lines on those layers, with
# the cuts whose bottom is one of them; -name names the second revision.
set grid_layers {}
set other final
while {[string match -* [lindex $argv 0]]} {
    switch -- [lindex $argv 0] {
        -grid_layers {set grid_layers [lindex $argv 1]}
        -name {set other [lindex $argv 1]}
        default {puts "unknown option [lindex $argv 0]"; exit 2}
    }
    set argv [lrange $argv 2 end]
}
if {[llength $argv] != 5} {
    puts "usage: tclsh scripts/compare_frames.tcl ?-grid_layers LAYERS? ?-name NAME? BASE_FRAME FINAL_FRAME PIN_ORDER BASE_DEF FINAL_DEF"
    exit 2
}
lassign $argv base_frame final_frame pin_order_file base_def final_def
set failures 0

proc result {ok message} {
    global failures
    if {$ok} {
        puts "PASS  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

# Read both frames
foreach {revision file} [list base $base_frame final $final_frame] {
    namespace eval $revision [list source $file]
}

# Compare the frames entry by entry
proc first_difference {mine theirs} {
    global other
    foreach entry $mine theirs_entry $theirs {
        if {$entry ne $theirs_entry} {
            return "base '$entry', $other '$theirs_entry'"
        }
    }
    return ""
}
foreach {name what} {frame_dbu "database units" frame_die "die" frame_core "core"} {
    set ours [set base::$name]
    set theirs [set final::$name]
    result [expr {$ours eq $theirs}] "$what: base {$ours}, $other {$theirs}"
}
foreach {name what} {frame_rows rows frame_macros "macro places and orientations" frame_taps taps frame_pins "pin shapes and layers"} {
    set ours [set base::$name]
    set theirs [set final::$name]
    set difference [first_difference $ours $theirs]
    result [expr {[llength $ours] == [llength $theirs] && $difference eq ""}] \
        "$what: [llength $ours] in the base, [llength $theirs] in the $other $difference"
}

# Derive the pin order of each frame
# West and east run north to south, south and north west to east, as the
# pin order file lists them.
proc pin_order {revision} {
    lassign [set ${revision}::frame_die] x0 y0 x1 y1
    set keyed {}
    foreach pin [set ${revision}::frame_pins] {
        lassign $pin name direction layer left bottom right top
        if {$left == $x0} {
            lappend keyed [list west [expr {-($bottom + $top)}] $name]
        } elseif {$right == $x1} {
            lappend keyed [list east [expr {-($bottom + $top)}] $name]
        } elseif {$bottom == $y0} {
            lappend keyed [list south [expr {$left + $right}] $name]
        } elseif {$top == $y1} {
            lappend keyed [list north [expr {$left + $right}] $name]
        } else {
            lappend keyed [list inside 0 $name]
        }
    }
    set order {}
    foreach edge {west east south north inside} {
        foreach entry [lsort -integer -index 1 [lsearch -all -inline -index 0 $keyed $edge]] {
            lappend order "[lindex $entry 0] [lindex $entry 2]"
        }
    }
    return $order
}

# Read the pin order file
set listed {}
set channel [open $pin_order_file]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend listed [join $line " "]
    }
}
close $channel
foreach revision {base final} {
    set derived [pin_order $revision]
    set difference [first_difference $listed $derived]
    result [expr {[llength $listed] == [llength $derived] && $difference eq ""}] \
        "pin order of the [expr {$revision eq "final" ? $other : $revision}] against $pin_order_file: [llength $derived] pins [string map {base file} $difference]"
}

# Compare the power grid
# The special wiring of both supplies is compared shape by shape.
proc special_wiring {def} {
    global grid_layers
    set channel [open $def]
    set inside 0
    set shapes {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^SPECIALNETS} $line]} {
            set inside 1
        } elseif {[regexp {^END SPECIALNETS} $line]} {
            break
        } elseif {$inside} {
            set line [string trim $line]
            if {[llength $grid_layers] > 0 && [regexp {^(NEW|\+ ROUTED) (\S+) } $line -> kind layer]
                    && $layer ni $grid_layers} {
                continue
            }
            lappend shapes $line
        }
    }
    close $channel
    return $shapes
}
set base_grid [special_wiring $base_def]
set final_grid [special_wiring $final_def]
set difference [first_difference $base_grid $final_grid]
set scope [expr {[llength $grid_layers] > 0 ? "on [join $grid_layers {, }] and the cuts above them" : "on every layer"}]
result [expr {[llength $base_grid] > 0 && [llength $base_grid] == [llength $final_grid] && $difference eq ""}] \
    "power grid $scope: [llength $base_grid] lines of special wiring in the base, [llength $final_grid] in the $other $difference"

if {$failures > 0} {
    puts "frame compare FAILED: $failures differences"
    exit 1
}
puts "frame compare passed"
