# Power grid of the top: rails and M5 straps for the spine cells, M7 over everything to reach
# the slices' M6 straps, and an M8 and M9 mesh under the bumps

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard cell grid
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Spine and channel straps
# M6 is sparse, since its tracks in the spine carry a third of the horizontal trunks.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0

# Straps that cross the slices, and the bump mesh
# Sign-off's drop analysis draws a slice's current from the middle of each of its M6
# supply straps, on the slice's centre line, and the M6 segment from there to the nearest
# M7 strap of its rail gave the worst drop. At a 10.8 um pitch and 0.544 um width that
# line lay 2.6 to 4.5 um from a strap in the inner columns (tb11 final base: 15.2 mV on
# VDD at u_slice3 and 13.6 mV on VSS at u_slice5, against 6.8 to 8.1 mV in the outer
# columns, whose centre lines lay 0.8 um from one). The slice centres stand 169.2 um
# apart, 47 pitches of 3.6 um, so at a 3.6 um pitch a VDD strap and a VSS strap stand
# 0.45 um either side of every slice's centre line. At 0.288 um wide they take 16% of M7's
# width against 10% before, where global route used 3.3% of M7's tracks (tb11).
set m7_pitch 3.6
set m7_width 0.288
set m7_half_gap 0.45
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set centre_phases {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dct_slice"} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend centre_phases [expr {fmod($centre - $core_x, $m7_pitch)}]
}
if {[llength $centre_phases] != 8} {
  utl::error FLW 1011 "pdn: [llength $centre_phases] slices placed, expected 8"
}
set phase [lindex $centre_phases 0]
foreach other $centre_phases {
  set apart [expr {abs($other - $phase)}]
  if {min($apart, $m7_pitch - $apart) > 0.2} {
    utl::error FLW 1012 "pdn: slice centre lines differ by [format %.3f $apart] um in the M7 pitch"
  }
}
# pdngen takes the offset to the first strap's centre line
set m7_offset [expr {fmod($phase - $m7_half_gap + $m7_pitch, $m7_pitch)}]
set m7_offset [expr {round($m7_offset * 1000) / 1000.0}]
utl::info FLW 1013 "pdn: M7 straps at a $m7_pitch um pitch from [format %.3f $m7_offset] um, slice centre phase [format %.3f $phase] um"
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {2 * $m7_half_gap - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset -starts_with POWER -extend_to_boundary
# M8 runs along the slices' M6 straps, on their 5.4 um pitch, and the current of each M6
# strap rises from its crossing with an M7 strap along that strap to the nearest M8 strap of
# its rail. With the M8 straps at 1.0 um from the core edge, an M8 strap stood over the
# lower row's M6 straps of its rail, 0.47 um off their centre lines, but the mirrored upper
# row's lie 2.13 um further on in the pitch, and theirs stood 1.66 um off. With M7 at 3.6 um
# that left the upper row's slices 3 mV below the lower row's (own estimate on t10's
# floorplan grid with the slices' power alone: 10.3 mV at worst). The M8 straps of each rail
# now stand midway between the two rows' M6 centre lines of that rail, 1.07 um from each.
# The same estimate then reads 7.8 mV on VDD and 9.0 mV on VSS (1.11% and 1.29%), where
# tb11's grid read 14.9 mV on VDD (2.13%; sign-off on tb11's final base, with the spine's
# cells as well: 15.2 mV). make top-ir-estimate runs it (ir_estimate.tcl).
set m6_phases {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "dct_slice"} continue
  set strap ""
  foreach mpin [[$master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} { set strap [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] }
    }
  }
  if {$strap eq ""} { utl::error FLW 1014 "pdn: the slice has no VDD strap on M6" }
  set bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set y [expr {[$inst getOrient] eq "MX" ? $bottom + $height - $strap : $bottom + $strap}]
  dict set m6_phases [$inst getOrient] [expr {fmod($y, 5.4)}]
}
if {[dict size $m6_phases] != 2} { utl::error FLW 1015 "pdn: slices in [dict size $m6_phases] orientations, expected R0 and MX" }
lassign [dict values $m6_phases] phase_a phase_b
if {abs($phase_a - $phase_b) > 2.7} { set phase_b [expr {$phase_b + ($phase_b < $phase_a ? 5.4 : -5.4)}] }
set m8_vdd [expr {($phase_a + $phase_b) / 2.0}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set m8_offset [expr {round(fmod($m8_vdd - 2.7 - $core_y + 10.8, 5.4) * 1000) / 1000.0}]
utl::info FLW 1016 [format "pdn: M6 VDD straps at %.3f and %.3f um in the 5.4 um pitch, M8 VDD at %.3f, first M8 strap (VSS) from %.3f um" \
  $phase_a $phase_b [expr {fmod($m8_vdd + 5.4, 5.4)}] $m8_offset]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset $m8_offset -starts_with GROUND -extend_to_boundary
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
