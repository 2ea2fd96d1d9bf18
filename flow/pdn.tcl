# Power grid of belfry_ahf
#
# M1 and M2 rails under the rows, M5 and M6 straps over the core and the macros, and an
# M7 to M9 mesh whose M9 straps are the block's supply pins.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M1 and M2 rails are 18 nm wide, about 28 ohm per um together, so a rail must reach an M5
# strap within a few um. M5 comes every 2.7 um, which also leaves no rail in a channel beside a
# macro more than about 2.7 um from a strap.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh
# The grid is fed at bumps on M9, and every layer here has about 0.4 ohm a square, so the M8
# and M9 straps that spread the current sideways are as wide (1.7 um, under the 2 um limit)
# and as close (one pair in 5.4 um, at the 1 um spacing of wide metal) as the rules allow.
# M7 is a signal layer and takes one pair in 10.8 um, which joins the M6 straps to the mesh.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays break V6 spacing and the GDS wires check above M6, hence these cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# The macros' supply pins are M4 bars across their width. The macros draw most of the block's
# power through single cuts where M5 straps cross those bars, so over the macros the M5
# straps come at 2.16 um instead of 5.4 um.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
