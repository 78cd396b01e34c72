# Power grid of the top: rails and M5 straps for the spine cells, M7 over everything to reach
# the slices' M6 straps, and an M8 and M9 mesh under the bumps

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Spine and channel straps
# M6 is sparse, since its tracks in the spine carry a third of the horizontal trunks.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0

# Straps that cross the slices, and the bump mesh
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0 -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# pdngen's default V6 and V8 arrays break the deck's cut spacing, so space them out
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 straps meet the M7 straps above them. The halo cuts the spine's M5
# straps short of the slices: at 1.08 um above and below it cut them just short of the
# first full-width rail (VSS north of the lower slices, VDD south of the upper ones),
# which then reached a strap only in the channels (tb03's drop map: up to 331 mV on that
# row). At 0.27 um the straps reach every rail (rails_check.tcl, the post-PDN hook).
define_pdn_grid -name slices -macro -cells dct_slice -voltage_domains CORE -halo {1.08 0.27 1.08 0.27}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
