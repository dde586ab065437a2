# Supply grid: rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps between the rails and the mesh
# M6 runs at half the M7 pitch. At the same pitch as M7, the channels
# between macro pairs, where the capture registers and hold buffers stand
# closest together, had the worst drop of all standard cells.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0

# One mesh pitch over the whole die, so the macro rows are fed as densely
# as the logic
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Wider cut pitches than the grid builder's own: its V6 and V8 arrays break
# the kit's via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# Over each macro its own M5 straps, at 2.16 um in place of the core's
# 5.4 um, cross the M4 supply bars and meet the core's M6 straps. With the
# core's M5 alone a table macro got one strap of each net and had the
# block's worst drop.
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
