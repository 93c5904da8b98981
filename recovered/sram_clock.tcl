# SRAM clock taps

# The net that a clock net hangs from once the tree's buffers are passed:
# the clock port's net or a clock gate's output
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Nets from a leaf up to its root, leaf first
proc tree_chain {leaf root} {
    set chain [list $leaf]
    set net $leaf
    while {$net ne $root} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "no way from [$leaf getName] up to [$root getName]"
        }
        set net [[$driver findITerm A] getNet]
        lappend chain $net
    }
    return $chain
}

# Registers by root, with their clock nets and places
proc registers_by_root {} {
    set roots {}
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {![dict exists $roots [$net getId]]} {
            dict set roots [$net getId] [[tree_root $net] getName]
        }
        set box [$inst getBBox]
        dict lappend registers [dict get $roots [$net getId]] [list $inst $net [$box xMin] [$box yMin]]
    }
    return $registers
}

# Timing of one SRAM at its pins
# Slacks are the worst over both corners; an input's slack covers the paths
# that end at it, an output's the paths that start from it.
proc sram_timing {inst} {
    set hold_in 1e9
    set setup_in 1e9
    set hold_out 1e9
    set setup_out 1e9
    set aim $::env(RECOVERED_SRAM_HOLD_AIM)
    set short 0
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || $name in {clk rclk wclk}} {
            continue
        }
        set pin [pin_of $iterm]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "" || $setup eq "" || abs($hold) > 1e20 || abs($setup) > 1e20} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set hold_in [expr {min($hold_in, $hold)}]
            set setup_in [expr {min($setup_in, $setup)}]
            if {$hold < $aim} {
                incr short
            }
        } else {
            set hold_out [expr {min($hold_out, $hold)}]
            set setup_out [expr {min($setup_out, $setup)}]
        }
    }
    return [list $hold_in $setup_in $hold_out $setup_out $short]
}

proc clock_arrival {inst} {
    foreach name {clk rclk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set pin [pin_of $iterm]
            return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        }
    }
    error "no clock on [$inst getName]"
}

proc mean_arrival {registers} {
    set late 0.0
    set early 0.0
    foreach register $registers {
        set pin [get_pins [[lindex $register 0] getName]/CLK]
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
    }
    set count [llength $registers]
    return [list [expr {$late / $count}] [expr {$early / $count}]]
}

# Hang the SRAMs
# Each SRAM gets a buffer of its own, fed from one net of its lane's gated
# tree on the way from the gate down to its nearest register. Every net on
# that way is tried, latest first. The tap taken is the latest one that
# leaves at most a few SRAM inputs below the hold aim (else the one that
# leaves the fewest), while the setup slack into and out of the SRAM and the
# hold slack out of it stay above their floors, so that the SRAM is early
# by only as much as its inputs need.
proc hang_sram_clocks {sram_clocks} {
    global sram_taps
    set db [ord::get_db]
    set block [ord::get_db_block]
    set master [$db findMaster $::env(RECOVERED_SRAM_CLOCK_CELL)]
    set registers [registers_by_root]
    set setup_floor $::env(RECOVERED_SRAM_SETUP_FLOOR)
    set hold_out_floor $::env(RECOVERED_SRAM_HOLD_OUT_FLOOR)
    set sram_taps {}
    set index 0
    dict for {name pins} $sram_clocks {
        set inst [$block findInst $name]
        set root_name [lindex $pins 0 1]
        set root [$block findNet $root_name]
        if {$root eq "NULL" || ![dict exists $registers $root_name]} {
            error "no register below $root_name for $name"
        }

        # Find the nearest register below the same gate
        set box [[lindex $pins 0 0] getBBox]
        set best ""
        set best_distance 0
        foreach register [dict get $registers $root_name] {
            lassign $register register_inst net x y
            set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        # Leave out the gate's own output, since the gate is a weak cell
        set chain [lrange [tree_chain $best $root] 1 end-1]
        if {[llength $chain] == 0} {
            error "no tree net between $root_name and the nearest register of $name"
        }

        # Drive the SRAM's clock pins through a buffer of its own
        incr index
        set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
        set net [odb::dbNet_create $block "sram_clock_net_$index"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
            [lindex $pin 0] connect $net
        }
        $buffer setLocation [expr {[$box xMin] - 2000}] [$box yMin]
        $buffer setPlacementStatus PLACED

        # Try each tap, latest first
        set choice ""
        set level [llength $chain]
        foreach tap $chain {
            set input [$buffer findITerm A]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $tap
            estimate_parasitics -placement
            lassign [sram_timing $inst] hold_in setup_in hold_out setup_out short
            lassign [clock_arrival $inst] late early
            puts [format "  %s tap %s: clock %.1f/%.1f ps, in hold %.1f setup %.1f, out hold %.1f setup %.1f, %d inputs below aim" \
                $name [$tap getName] $late $early $hold_in $setup_in $hold_out $setup_out $short]
            set fits [expr {$setup_in >= $setup_floor && $setup_out >= $setup_floor && $hold_out >= $hold_out_floor}]
            if {!$fits} {
                continue
            }
            if {$short <= $::env(RECOVERED_SRAM_SHORT_ALLOWED)} {
                set choice [list $tap $short]
                break
            }
            if {$choice eq "" || $short < [lindex $choice 1]} {
                set choice [list $tap $short]
            }
        }
        if {$choice eq ""} {
            error "no tap for $name keeps the setup and hold floors"
        }
        set tap [lindex $choice 0]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $tap
        set depth [expr {[llength $chain] - [lsearch $chain $tap]}]
        dict set sram_taps $name [list [$buffer getName] [$tap getName] $root_name $depth [dict get $registers $root_name]]
        puts [format "%s: tap %s, %d levels below %s, buffer %s" $name [$tap getName] $depth $root_name [$buffer getName]]
    }
    estimate_parasitics -placement
}

# Report each SRAM's clock against the registers below its gate
proc report_sram_clocks {} {
    global sram_taps
    set block [ord::get_db_block]
    puts "sram clock: instance, tap, clock late/early, gate's registers late/early, earlier by late/early, in hold/setup, out hold/setup (ps)"
    dict for {name tap} $sram_taps {
        set inst [$block findInst $name]
        lassign [clock_arrival $inst] late early
        lassign [mean_arrival [lindex $tap 4]] register_late register_early
        lassign [sram_timing $inst] hold_in setup_in hold_out setup_out short
        puts [format "sram clock %s %s %.1f/%.1f %.1f/%.1f %.1f/%.1f %.1f/%.1f %.1f/%.1f %d" $name [lindex $tap 1] \
            $late $early $register_late $register_early [expr {$register_late - $late}] [expr {$register_early - $early}] \
            $hold_in $setup_in $hold_out $setup_out $short]
    }
}
