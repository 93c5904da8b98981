# ECO on the routed layout

source $::env(FLOW_DIR)/setup.tcl
set db    [ord::get_db]
set block [ord::get_db_block]

# Read sign-off parasitics, or extract the routed layout
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    read_spef $::env(ECO_SPEF)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/7_eco_before.spef
    read_spef $results/7_eco_before.spef
}
report_worst_slack -max
report_worst_slack -min

# Clear the fill and open the routing
remove_fillers
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) \
    -clock $::env(FLOW_MIN_CLOCK_LAYER)-$::env(FLOW_MAX_LAYER)
global_route -start_incremental

# Apply the edits
# The edit script changes the netlist and lists every net whose pins it
# changed or moved in eco_nets.
set eco_nets {}
source $::env(ECO_EDITS)

# Legalize the changed cells only
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach name $eco_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Reroute the touched nets
foreach name $eco_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1

# Refill and save
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog $results/7_eco.v

# Time the result
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/7_eco.spef
read_spef $results/7_eco.spef
report_worst_slack -max
report_worst_slack -min
