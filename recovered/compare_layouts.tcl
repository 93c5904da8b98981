# Listing of a layout for the compare

# The router holds one database a session, so each layout is listed in a
# session of its own and recovered/compare_listings.py compares the two
# listings. The listing is written under a temporary name and renamed at
# the end, so a session that stops early leaves no listing behind.
set db_file $::env(COMPARE_DB)
set listing_file $::env(COMPARE_LISTING)
file delete -force $listing_file
if {![file readable $db_file]} {
    error "cannot read $db_file"
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "no block in $db_file"
}
puts "compare: read $db_file, [llength [$block getInsts]] instances"

set listing [open $listing_file.new w]
set records 0
proc record {args} {
    global listing records
    puts $listing [join $args "\t"]
    incr records
}

# Write the outline and rows
record listing $db_file
record dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
record die [$die xMin] [$die yMin] [$die xMax] [$die yMax]
record core [$core xMin] [$core yMin] [$core xMax] [$core yMax]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    record row [$row getName] [[$row getSite] getName] $x $y [$row getOrient] [$row getDirection] \
        [$row getSiteCount] [$row getSpacing]
}

# Write the macros, taps and spare cells
# Spare cells are found by the names that grade/spare_groups.tcl gives
# them: spare_g<group>_tie, and spare_g<group>_<cell>_<index>.
set counts [dict create macro 0 tap 0 spare 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set kind tap
    } elseif {[regexp {^spare_g[0-9]+_(tie|[A-Za-z0-9]+_[0-9]+)$} $name]} {
        set kind spare
    } else {
        continue
    }
    lassign [$inst getLocation] x y
    record $kind $name [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]
    dict incr counts $kind
}
puts "compare: [dict get $counts macro] macros, [dict get $counts tap] taps, [dict get $counts spare] spare cells"

# Write the signal pins, one record a shape
# Pins are listed only with COMPARE_PINS set, so that the listings of a
# compare without pins keep their record counts.
if {[info exists ::env(COMPARE_PINS)] && $::env(COMPARE_PINS)} {
    set pins 0
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$term getBPins] {
            foreach box [$bpin getBoxes] {
                record pin [$term getName] [$term getIoType] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]
                incr pins
            }
        }
    }
    puts "compare: $pins pin shapes"
}

# Write the special wiring of both supplies
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        record problem grid "no net $net_name"
        continue
    }
    set shapes 0
    foreach swire [$net getSWires] {
        set wire_type [$swire getWireType]
        foreach box [$swire getWires] {
            set shape [$box getWireShapeType]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [$box getViaXY] x y
                record via $net_name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [$via getName] \
                    $shape $wire_type $x $y
            } else {
                record wire $net_name [[$box getTechLayer] getName] $shape $wire_type \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
            incr shapes
        }
    }
    puts "compare: $shapes shapes of special wiring on $net_name"
}

# Classify each master once
# A buffer or inverter is any cell with exactly one signal input and one
# signal output, which covers the hold and rebuffer cells of repair.
proc master_kind {master} {
    global master_kinds
    if {[info exists master_kinds($master)]} {
        return $master_kinds($master)
    }
    set inputs 0
    set outputs 0
    set scan 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        switch -- [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
        }
        if {[$mterm getName] eq "SI"} {
            set scan 1
        }
    }
    if {$scan} {
        set kind flop
    } elseif {[string match TIE* [$master getName]]} {
        set kind tie
    } elseif {$inputs == 1 && $outputs == 1 && ![$master isBlock]} {
        set kind buffer
    } else {
        set kind logic
    }
    set master_kinds($master) $kind
    return $kind
}

# Trace a net back to the scan flop or port that drives it
# Returns the kind of source, its name and the number of buffers and
# inverters passed on the way. The cells passed are counted by the prefix
# of their names (hold, rebuffer, input), so the compare can show that
# the repair buffers on the scan inputs were followed.
proc net_source {net} {
    set hops 0
    while {1} {
        if {$net eq "NULL"} {
            return [list open "" $hops]
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [list pin $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend drivers [list port $bterm]
            }
        }
        if {[llength $drivers] != 1} {
            return [list undriven "[$net getName] has [llength $drivers] drivers" $hops]
        }
        lassign [lindex $drivers 0] driver_kind driver
        if {$driver_kind eq "port"} {
            return [list port [$driver getName] $hops]
        }
        set inst [$driver getInst]
        set kind [master_kind [$inst getMaster]]
        if {$kind ne "buffer"} {
            return [list $kind [$inst getName] $hops]
        }
        incr hops
        if {![regexp {^([A-Za-z]+)[0-9]+$} [$inst getName] -> prefix]} {
            set prefix other
        }
        incr ::passed($prefix)
        if {$hops > 64} {
            return [list loop [$inst getName] $hops]
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# Link every scan flop to the flop or port that feeds its scan input
array set passed {}
set flops 0
set tied 0
array set next {}
array set hops_to {}
foreach inst [$block getInsts] {
    if {[master_kind [$inst getMaster]] ne "flop"} {
        continue
    }
    incr flops
    set name [$inst getName]
    lassign [net_source [[$inst findITerm SI] getNet]] kind source hops
    switch -- $kind {
        flop - port {
            if {[info exists next($kind:$source)]} {
                record problem chains "$kind $source feeds both $next($kind:$source) and $name"
            }
            set next($kind:$source) $name
            set hops_to($name) $hops
        }
        tie {
            incr tied
        }
        default {
            record problem chains "scan input of $name comes from $kind $source"
        }
    }
}

# Follow each chain from its scan_in port to its scan_out port
array set on_chain {}
set chained 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set members {}
    set key "port:scan_in\[$chain\]"
    while {[info exists next($key)]} {
        set flop $next($key)
        lappend members $flop
        if {[llength $members] > $flops} {
            record problem chains "chain $chain does not end"
            break
        }
        set key flop:$flop
    }
    set position 0
    foreach flop $members {
        record flop $chain $position $flop $hops_to($flop)
        set on_chain($flop) 1
        incr position
    }
    incr chained [llength $members]

    # Trace the output port back to the last flop
    set out_port "scan_out\[$chain\]"
    set out_term [$block findBTerm $out_port]
    if {$out_term eq "NULL"} {
        record problem chains "chain $chain has no port $out_port"
        continue
    }
    lassign [net_source [$out_term getNet]] kind source hops
    if {$kind ne "flop"} {
        record problem chains "$out_port comes from $kind $source"
        set source -
    }
    record chain $chain "scan_in\[$chain\]" $out_port [llength $members] $source $hops
}

# Report scan flops that no chain reaches, such as a closed loop
set stray {}
foreach name [array names hops_to] {
    if {![info exists on_chain($name)]} {
        lappend stray $name
    }
}
if {[llength $stray] > 0} {
    record problem chains "[llength $stray] scan flops on no chain, first [lindex [lsort $stray] 0]"
}
record scan $flops $chained $tied
foreach prefix [lsort [array names passed]] {
    record passed $prefix $passed($prefix)
}
puts "compare: $chain chains, $chained of $flops scan flops chained, $tied tied off"

# Close the listing
record end [expr {$records + 1}]
close $listing
file rename -force $listing_file.new $listing_file
puts "compare: wrote $records records to $listing_file"
