# Clock tree of the recovered derivative

source $::env(FLOW_DIR)/setup.tcl
source $::env(RECOVERED_SCRIPTS)/clock_levels.tcl
source $::env(RECOVERED_SCRIPTS)/sram_clock.tcl
set db    [ord::get_db]
set block [ord::get_db_block]

# Take the SRAM clock pins off their nets
# Each pin keeps the name of its lane's gated clock net, under which it is
# hung again once the tree stands.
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
        dict lappend sram_clocks [$inst getName] [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "took the clock pins of [dict size $sram_clocks] SRAMs off the clock nets"

# Build the tree with cells sized by level
# The root keeps a strong cell, the levels between take cells by their load,
# and the cells that drive the register clusters are of one smaller size.
# Let the clock gates of small register groups drive them directly
if {$::env(RECOVERED_GATE_LEAVES) ne ""} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match $::env(RECOVERED_GATE_LEAVES) [[$inst getMaster] getName]]} {
            lappend gates [$inst getName]
        }
    }
    set_cts_config -leaf_gates $gates
    puts "[llength $gates] clock gates drive their registers as leaves"
}
set slew_aim {}
if {$::env(RECOVERED_CLOCK_SLEW) ne ""} {
    set slew_aim [list -max_slew $::env(RECOVERED_CLOCK_SLEW)]
}
clock_tree_synthesis -root_buf $::env(RECOVERED_CLOCK_ROOT) -buf_list $::env(RECOVERED_CLOCK_CELLS) \
    -sink_clustering_buffer $::env(RECOVERED_CLOCK_LEAF) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none {*}$slew_aim
detailed_placement

# Time with the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_levels

# Hang each SRAM below its lane's clock gate, early by design
hang_sram_clocks $sram_clocks
detailed_placement
estimate_parasitics -placement
repair_clock_nets

# Give the trunk a double-spacing rule
# Trunk nets drive only tree cells, never a register or an SRAM. The rule
# keeps the minimum width, because the width tables of M4 to M7 allow no
# width between the minimum and five times it.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set loads 0
    set cells 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            if {[clock_cell [$iterm getInst]]} {
                incr cells
            }
        }
    }
    if {$loads > 0 && $loads == $cells && [llength [$net getBTerms]] + $loads > 1} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "clock_trunk rule on $trunks nets"

# Report the tree as built
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_clock_levels
report_sram_clocks

# Repair setup only
# Hold is repaired once, after detailed routing, on extracted wires.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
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
report_sram_clocks
report_power -corner slow -digits 4
report_checks -path_delay min -format full_clock_expanded > $reports/4_cts_hold.rpt
report_checks -path_delay max -format full_clock_expanded > $reports/4_cts_setup.rpt

# Save the tree
write_db $results/4_cts.odb
write_def $results/4_cts.def
