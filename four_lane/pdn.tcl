# Power grid of the four-lane derivative

source $::env(FLOW_DIR)/setup.tcl

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core and macro grids
source four_lane/grid.tcl

# Build and check
pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Save the grid
write_db $results/2_pdn.odb
