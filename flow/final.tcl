# Fill and final views

source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# Fill the rows
# Only fillers go in after routing, because decap cells can break spacing
# to the wires already there. Each threshold flavour needs its own fillers
# to continue the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_supplies

# Save the final layout
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc

# Extract and time both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_checks -path_delay max -format full_clock_expanded > $reports/6_final_setup.rpt
report_checks -path_delay min -format full_clock_expanded > $reports/6_final_hold.rpt

# Count threshold flavours
set counts {L 0 SL 0 R 0}
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
        incr total
    }
}
dict for {flavour count} $counts {
    puts [format "%-3s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}

# Estimate the static drop
foreach net {VDD VSS} {
    analyze_power_grid -net $net
}
