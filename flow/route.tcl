# Routing

source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set layers $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER)

# Route globally
# Without -allow_congestion an overflow ends the stage here, so detailed
# routing never starts on a congested placement.
set_routing_layers -signal $layers -clock $::env(FLOW_MIN_CLOCK_LAYER)-$::env(FLOW_MAX_LAYER)
set_global_routing_layer_adjustment $layers $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/5_congestion.rpt

# Repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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

# Repair hold on extracted wires
# On extracted wires some endpoints fall short of the hold margin that the
# global-route estimate met, so hold is repaired once more. Cells that are
# added, resized or moved lose their wires and are routed again.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
report_worst_slack -min
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
set changed {}
foreach inst [$block getInsts] {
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
global_route -end_incremental
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
global_connect
check_placement
check_supplies

# Save the routing
write_db $results/5_route.odb
write_def $results/5_route.def
