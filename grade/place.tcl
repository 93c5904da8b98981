# Placement of the 1 GHz grade

# Place as the released revisions do
source $::env(FLOW_DIR)/place.tcl

# Add the spare groups before the clock tree
source grade/spare_groups.tcl

# Time the placement with the spares in
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# Save the placement again
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
