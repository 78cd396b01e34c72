# Power grid of the slice

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and straps
# The M6 straps are the slice's supply pins, which the top joins from M7. M6
# runs at 5.4 um, twenty cell rows, with VDD and VSS 2.7 um apart. M5 runs at
# 2.7 um, with VDD and VSS 1.35 um apart, so that no rail runs more than
# about 2.7 um past its last feed where a macro's halo cuts the straps. At
# 5.4 um (be06) the rails east of the footprint RAM ran 3.3 um from the halo
# to their first VSS feed, and a tree buffer at that end dropped 0.66% on
# VSS against the 0.5% limit, while the rest of the slice stayed under
# 0.36%. M5 was 17% used at global route.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins are M4 rails across the whole macro. M5 straps over each
# macro pick them up and meet the core's M6 straps. The first strap stands
# 2 um inside the west edge, clear of the signal pins there.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
