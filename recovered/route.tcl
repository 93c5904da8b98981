# Routing of the recovered derivative

source $::env(FLOW_DIR)/setup.tcl
source $::env(RECOVERED_SCRIPTS)/extraction.tcl
set block [ord::get_db_block]
set layers $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER)

# Route globally
# Without -allow_congestion an overflow ends the stage here, so detailed
# routing never starts on a congested placement.
set_routing_layers -signal $layers -clock $::env(FLOW_MIN_CLOCK_LAYER)-$::env(FLOW_MAX_LAYER)
set_global_routing_layer_adjustment $layers $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/5_congestion.rpt

# Repair setup on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_after_repair.rpt
check_placement
global_connect
check_supplies

# Report the global route
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded > $reports/5_grt_setup.rpt
report_checks -path_delay min -format full_clock_expanded > $reports/5_grt_hold.rpt
write_db $results/5_1_grt.odb

# Route in detail
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas
write_db $results/5_2_droute.odb

# Repair hold on extracted wires
# The first pass aims at the flow's margin plus the difference to sign-off
# measured on release 1.3's layout, and pads only the ends that miss it. A
# later pass runs only where the new extraction shows an end below that
# difference. Cells that are added, resized or moved lose their wires and
# are routed again.
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

proc reroute_changed {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getId] $net
            }
        }
    }
    foreach net [dict values $changed] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "rerouting [dict size $changed] nets after hold repair"
    return [dict size $changed]
}

unset_dont_use $::env(RECOVERED_HOLD_CELLS)
set pass 0
while {1} {
    extract_corners $results/5_route_$pass.spef
    report_hold_by_corner
    report_worst_slack -max
    set worst [worst_slack -min]
    if {$pass > 0 && $worst >= $::env(RECOVERED_HOLD_RECHECK)} {
        break
    }
    if {$pass >= $::env(RECOVERED_HOLD_PASSES)} {
        puts "hold: [format %.2f $worst] ps after $pass passes"
        break
    }
    incr pass
    set before [snapshot]
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(RECOVERED_HOLD_OPTIONS)
    detailed_placement
    reroute_changed $before
    global_route -end_incremental
    detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
}
set_dont_use $::env(RECOVERED_HOLD_CELLS)
file copy -force $results/5_route_$pass.spef $results/5_route.spef
global_connect
check_placement
check_supplies

# Save the routing
write_db $results/5_route.odb
write_def $results/5_route.def
