# Power grid of the four-lane derivative

# M8, M9 and the pins on M9 follow the base's rule on the derivative's
# outline, so the bump pads land on straps of their own rail. Below M8 the
# derivative starts from the 1 GHz grade's grid: an M7 strap between each
# pair of the base's, and M5 straps over the macros at half the base's pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 10.8
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 8.1 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 8.1 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo "$::env(FLOOR_MACRO_HALO) $::env(FLOOR_MACRO_HALO)"
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
