# Clock tree

source $::env(FLOW_DIR)/setup.tcl
set db    [ord::get_db]
set block [ord::get_db_block]

# Take the SRAM clock pins off their nets
# The tree builder would give the SRAMs a tree of their own, clocked
# earlier than their port registers. They join the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "took [llength $sram_clocks] SRAM clock pins off the clock nets"

# Build the tree
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# Find the registers under each root
# A register belongs to the net that its clock hangs from once the tree
# buffers are passed, the clock port or a clock gate output.
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}
set roots {}
set registers {}
foreach inst [$block getInsts] {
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
    dict lappend registers [dict get $roots [$net getId]] [list $net [$box xMin] [$box yMin]]
}

# Hang each SRAM clock pin on the leaf of its nearest register
set sram_buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set sram_buffers 0
foreach entry $sram_clocks {
    lassign $entry iterm root
    if {![dict exists $registers $root]} {
        error "no register under $root for [[$iterm getInst] getName]"
    }
    set box [$iterm getBBox]
    set best ""
    set best_distance 0
    foreach register [dict get $registers $root] {
        lassign $register net x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }

    # Drive the pin through a buffer of its own from the net above the leaf
    # A macro clock pin loads 25 fF, which slowed a shared leaf to 103 ps of
    # slew at the typical corner. The buffer stands in for the leaf buffer,
    # so the macro is clocked with its neighbouring registers.
    set feed $best
    foreach driver_term [$best getITerms] {
        if {[$driver_term isOutputSignal] && [string match BUF* [[[$driver_term getInst] getMaster] getName]]} {
            set feed [[[$driver_term getInst] findITerm A] getNet]
        }
    }
    set name "sram_clock_buffer_[incr sram_buffers]"
    set buffer [odb::dbInst_create $block $sram_buffer_master $name]
    set net [odb::dbNet_create $block "sram_clock_net_$sram_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {[$box xMin] - 2000}] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts [format "  %s/%s on %s through %s, nearest register %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$feed getName] $name [expr {$best_distance / 1000.0}]]
}
detailed_placement
estimate_parasitics -placement
repair_clock_nets

# Give the trunk a double-spacing rule
# Trunk nets drive only tree buffers, never a register or an SRAM. The
# rule keeps the minimum width, because the width tables of M4 to M7 allow
# no width between the minimum and five times it.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunks 0
foreach net [$block getNets] {
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            if {[string match clkbuf* [[$iterm getInst] getName]] || [string match BUFx12* [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
            }
        }
    }
    if {$loads > 0 && $loads == $buffers && [llength [$net getBTerms]] + $loads > 1} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "clock_trunk rule on $trunks nets"

# Time with the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -format full_clock_expanded > $reports/4_cts_hold.rpt
report_checks -path_delay max -format full_clock_expanded > $reports/4_cts_setup.rpt

# Save the tree
write_db $results/4_cts.odb
write_def $results/4_cts.def
