# Floorplan and scan check

set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeregfile_64x64 fakeram7_128x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(FLOW_CHECK_DEF)

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set halo   $::env(FLOOR_MACRO_HALO)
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

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

puts "checking $::env(FLOW_CHECK_DEF)"

# Check the outline
set ratio [expr {$height / $width}]
set error [expr {abs($ratio / $::env(FLOOR_ASPECT) - 1.0)}]
result [expr {$error <= 0.01}] [format "outline %.3f x %.3f um, height/width %.4f (target %s, within 1%%)" \
    $width $height $ratio $::env(FLOOR_ASPECT)]

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# Check utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result [expr {$utilization <= $::env(FLOOR_UTIL_LIMIT)}] [format \
    "utilization %.2f%% (cells and taps %.1f um2, macros %.1f um2, limit %s%%, target %s%% at RTL freeze)" \
    $utilization $cell_area $macro_area $::env(FLOOR_UTIL_LIMIT) $::env(FLOOR_UTILIZATION)]

# Check macro count, orientation and pin side
set expected [expr {3 * $::env(FLOW_LANES)}]
result [expr {[llength $macros] == $expected}] "[llength $macros] macros, expected $expected"
set faults {orientation {} pins {} flush {} strip {}}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        dict lappend faults orientation "$name [$inst getOrient]"
    }

    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[[$iterm getBBox] xMin] - [$box xMin] > $dbu} {
            dict lappend faults pins $name
            break
        }
    }

    # Accept a macro that stands on one flush with the die edge
    set flush [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]
                     || [$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box yMax] == [$box yMin] && [$other_box yMin] == [$die yMin]} {
            set flush 1
        }
    }
    if {!$flush} {
        dict lappend faults flush $name
    }
    if {[um [$box xMin]] < $::env(FLOOR_STRIP) - 0.5} {
        dict lappend faults strip $name
    }
}
foreach {key message} {
    orientation "every macro in R0"
    pins        "every macro with its signal pins on its west edge"
    flush       "every macro flush with the die edge"
    strip       "west strip free of macros"
} {
    set names [dict get $faults $key]
    result [expr {[llength $names] == 0}] "$message ([llength $names] faults)"
    foreach name $names {
        puts "      $name"
    }
}

# Check that macros lie inside the die and apart
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal "[$inst getName] outside the die"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "[$inst getName] not fixed ([$inst getPlacementStatus])"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other getId] > [$inst getId] && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]
            && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
result [expr {[llength $illegal] == 0}] "every macro fixed, inside the die and clear of the others ([llength $illegal] faults)"
foreach fault $illegal {
    puts "      $fault"
}

# Check the keep-out around macros
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            lappend intruders [$cell getName]
        }
    }
}
result [expr {[llength $intruders] == 0}] "no standard cell within $halo um of a macro ([llength $intruders] found)"
foreach name [lrange $intruders 0 9] {
    puts "      $name"
}

# Check pin sides and order
set listed {}
set file [open $::env(FLOOR_PIN_ORDER)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend listed $line
    }
}
close $file
set previous {}
set side_faults 0
set order_faults 0
foreach entry $listed {
    lassign $entry edge name
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        puts "      $name is not a port"
        incr side_faults
        continue
    }
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set key [expr {-$y}] }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set key [expr {-$y}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set key $x }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set key $x }
    }
    if {!$on_edge} {
        puts "      $name is not on the $edge edge"
        incr side_faults
    }
    if {[dict exists $previous $edge] && $key <= [lindex [dict get $previous $edge] 0]} {
        puts "      $name is out of order after [lindex [dict get $previous $edge] 1]"
        incr order_faults
    }
    dict set previous $edge [list $key $name]
}
set ports 0
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
result [expr {$ports == [llength $listed]}] "[llength $listed] pins listed for $ports signal ports"
result [expr {$side_faults == 0}] "every pin on its listed edge ($side_faults faults)"
result [expr {$order_faults == 0}] "pin order as listed ($order_faults faults)"
set clock_box [[$block findBTerm clk] getBBox]
set clock_y [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
result [expr {abs($clock_y - $height / 2) < 1.0}] [format "clk at %.3f um, middle of the east edge" $clock_y]

# Check routing layers
set top_layer [[[ord::get_db] getTech] findLayer $::env(FLOW_MAX_LAYER)]
result [expr {$::env(FLOW_MAX_LAYER) eq "M7"}] "signal routing up to $::env(FLOW_MAX_LAYER), required M7"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                incr high_wires
            }
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel] && [$term getSigType] ni {POWER GROUND}} {
                incr high_wires
            }
        }
    }
}
result [expr {$high_wires == 0}] "no signal wire or pin above $::env(FLOW_MAX_LAYER) ($high_wires found)"

# Check the plain flops
# Spare flops are scan flops that stay off the chains.
set scan_flops 0
set spare_flops 0
set plain {}
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [string match spare_g* [$inst getName]]} {
        incr spare_flops
    } elseif {[string match SDFH* $master_name]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
        lappend plain [$inst getName]
    }
}
set plain_ok [expr {[llength $plain] == $::env(SCAN_EXCLUDE_COUNT)}]
foreach name $plain {
    if {![regexp $::env(SCAN_EXCLUDE) $name]} {
        set plain_ok 0
        puts "      plain flop outside the synchronizer: $name"
    }
}
result $plain_ok "[llength $plain] plain flops, all in the synchronizer; $scan_flops scan flops"

# Trace the scan chains
# A chain may pass through buffers and inverters that repair added.
proc next_loads {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getId]]} {
            continue
        }
        dict set seen [$current getId] 1
        foreach term [$current getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} {
                lappend found [list port [$term getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

set chain_count $::env(SCAN_CHAINS)
set lengths {}
set chained 0
set spares_chained 0
set chain_faults 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        puts "      scan_in\[$chain\] drives nothing"
        incr chain_faults
        continue
    }
    set net [$term getNet]
    set length 0
    set ended ""
    while {1} {
        set loads [next_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] == 1} {
            set inst [lindex $flops 0 1]
            if {[string match spare_g* [$inst getName]]} {
                incr spares_chained
            }
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL" || $length > $scan_flops} {
                break
            }
            continue
        }
        if {[llength $flops] == 0 && [llength $ports] >= 1} {
            set ended [lindex $ports 0 1]
            if {[lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} {
                set ended "scan_out\[$chain\]"
            }
        }
        break
    }
    if {$ended ne "scan_out\[$chain\]"} {
        puts "      chain $chain from scan_in\[$chain\] ends at '$ended' after $length flops"
        incr chain_faults
    }
    lappend lengths $length
    incr chained $length
}
set shortest 0
set longest 0
if {[llength $lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
}
result [expr {$chain_faults == 0}] "$chain_count chains from scan_in to scan_out of the same index ($chain_faults faults)"
result [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"
result [expr {$longest - $shortest <= 1}] "chains balanced, $shortest to $longest flops"
if {$spare_flops > 0} {
    result [expr {$spares_chained == 0}] "$spare_flops spare flops, $spares_chained of them on a chain"
}

# Check the scan enable tree
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [llength [$enable_net getITerms]]
result [expr {$enable_loads <= $::env(PLACE_MAX_FANOUT)}] "scan_en port drives $enable_loads pins (limit $::env(PLACE_MAX_FANOUT))"

# Report the verdict
if {$failures > 0} {
    puts "floorplan check FAILED: $failures faults"
    exit 1
}
puts "floorplan check passed"
exit 0
