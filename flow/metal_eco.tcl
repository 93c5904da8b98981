# Metal-only ECO on the spare-cell layout

# Read the layout with propagated clocks
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set stage $::env(ECO_STAGE)

# Record every instance
# A metal-only change reconnects spare cells and must leave master, place,
# orientation and status of every cell, fill included, as they stand.
proc instance_table {} {
    set table {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend table [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $table]
}
set before [instance_table]
puts "eco: [llength $before] instances before the change"

# Edit commands
# Each records the nets whose pins it changes in eco_nets, which alone are
# routed again.
set eco_nets {}
proc eco_net {name} {
    set block [ord::get_db_block]
    # Names come from the Verilog netlist, escaped or not
    set name [string trimleft [string trim $name] "\\"]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco: no net $name"
}
proc eco_new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    lappend ::eco_nets $name
    return $net
}
proc eco_touch {net} {
    lappend ::eco_nets [$net getName]
}
proc eco_disconnect {iterm} {
    eco_touch [$iterm getNet]
    $iterm disconnect
}
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        error "eco: [$inst getName]/$pin is connected already"
    }
    $iterm connect $net
    eco_touch $net
}
proc eco_move {iterm net} {
    eco_disconnect $iterm
    $iterm connect $net
    eco_touch $net
}
proc eco_input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driver"
}

# Make the change
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) \
    -clock $::env(FLOW_MIN_CLOCK_LAYER)-$::env(FLOW_MAX_LAYER)
global_route -start_incremental
source $::env(ECO_RECIPE)
source $::env(ECO_EDITS)

# Check the base layers
set after [instance_table]
if {$after ne $before} {
    set changed 0
    foreach row_before $before row_after $after {
        if {$row_before ne $row_after} {
            incr changed
            if {$changed <= 10} {
                puts "eco: changed instance: $row_before -> $row_after"
            }
        }
    }
    error "eco: $changed instances changed; a metal-only change leaves every cell as it stood"
}
puts "eco: every instance keeps its master, place, orientation and status"

# Route the touched nets again
set eco_nets [lsort -unique $eco_nets]
set list [open $reports/${stage}_nets.txt w]
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: touched net $name is gone"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $list $name
}
close $list
puts "eco: [llength $eco_nets] nets touched, listed in $reports/${stage}_nets.txt"
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1

# Save
global_connect
check_placement
check_supplies
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog $results/$stage.v
write_sdc $results/$stage.sdc

# Extract and time both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.spef
read_spef $results/$stage.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_checks -path_delay max -format full_clock_expanded > $reports/${stage}_setup.rpt
report_checks -path_delay min -format full_clock_expanded > $reports/${stage}_hold.rpt
foreach lane_net [lsearch -all -inline $eco_nets *_load] {
    report_checks -path_delay max -through [get_nets $lane_net] -format full_clock_expanded \
        >> $reports/${stage}_load_paths.rpt
}
