# Power grid

source $::env(FLOW_DIR)/setup.tcl

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M6 and M8 both run east-west, so sparse M7 straps carry the current
# between them. M8 and M9 repeat every 8.1 um, so that every 16 um bump pad
# lands on two straps of its own rail; at 21.6 um some pads missed their
# rail altogether and the east half was fed from 40 um away. The cut pitches on V6 and V8 keep the via arrays at the
# spacing that the DRC deck wants, which pdngen's default arrays break.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.6 -offset 10.8
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 8.1 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 8.1 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# M5 straps cross the horizontal M4 supply pins of every SRAM.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo "$::env(FLOOR_MACRO_HALO) $::env(FLOOR_MACRO_HALO)"
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Build and check
pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Save the grid
write_db $results/2_pdn.odb
