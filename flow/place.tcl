# Placement

source $::env(FLOW_DIR)/setup.tcl
set db    [ord::get_db]
set block [ord::get_db_block]

# Fence the strip and the lanes
source $::env(FLOW_DIR)/regions.tcl

# Place globally before the chains exist
global_placement -density $::env(PLACE_DENSITY)

# Stitch the chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl
assign_regions

# Buffer every port
# The three handshake outputs leave an AND with the reset, and rst_n enters
# the synchronizer flop directly, so without this they meet logic at the pin.
buffer_ports -inputs -outputs
assign_regions

# Keep the port buffers
# Timing repair removes buffers that it finds of no use, and once took the
# one on rst_n, which left the pin on the synchronizer flop. Held
# dont_touch, every port keeps its buffer; repair still buffers the nets
# behind it.
set port_buffers 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "place: $port_buffers port buffers held dont_touch"

# Refine with the chains inside the fences
global_placement -incremental -density $::env(PLACE_DENSITY)

# Lift the fences before timing
# Timing-driven placement and repair add buffers that belong to no region,
# so the fences go once the cells have found their columns.
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# Refine with timing
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# Repair slew, load and fanout
# A fanout limit makes repair build a buffer tree on scan_en and on the
# reset distribution. SLVT is held back here for timing repair later.
set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]
set_dont_use {*_ASAP7_75t_SL}
estimate_parasitics -placement
repair_design
unset_dont_use {*_ASAP7_75t_SL}

# Legalize and connect the new cells
detailed_placement
improve_placement
check_placement -verbose
global_connect
check_supplies

# Stop on unconstrained endpoints and unclocked registers
set setup_report $reports/3_place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $setup_report
set file [open $setup_report]
set gaps [string trim [read $file]]
close $file
if {$gaps ne ""} {
    error "constraint gaps, see $setup_report"
}

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded > $reports/3_place_setup.rpt

# Save the placement
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
