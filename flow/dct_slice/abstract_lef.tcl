# Final slice LEF from the floorplan, before the slice is placed or routed
# ABSTRACT_ODB: the slice's 2_floorplan.odb; ABSTRACT_LEF: the LEF to write

foreach var {ABSTRACT_ODB ABSTRACT_LEF} {
  if {![info exists ::env($var)]} { error "abstract_lef: $var is not set" }
}
read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Pins from pins.tcl and supply straps from pdn.tcl
set unplaced {}
set supplies {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE" && [llength [$bpin getBoxes]]} { set placed 1 }
  }
  if {!$placed} { lappend unplaced [$bterm getName] }
  if {[$bterm getSigType] in {POWER GROUND}} { lappend supplies [$bterm getName] }
}
if {[llength $unplaced]} {
  error "abstract_lef: [llength $unplaced] pins without shapes, first [lindex $unplaced 0]: the floorplan needs pins.tcl and pdn.tcl"
}
if {[lsort $supplies] ne {VDD VSS}} {
  error "abstract_lef: supply pins {$supplies}, expected VDD and VSS"
}

# Whole-die obstructions
# write_abstract_lef -bloat_occupied_layers gives every occupied layer one
# rectangle, the extent of the block's shapes. On the floorplan that stops at
# the core and the grid, while the router later uses the margin too. An
# obstruction over the die on each routing layer, made in this session only,
# sets that extent to the die.
set die_um [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set routing_layers {M1 M2 M3 M4 M5 M6}
foreach layer $routing_layers {
  create_obstruction -region $die_um -layer $layer
}

# Written under a scratch name until its obstructions are read back
file mkdir [file dirname $::env(ABSTRACT_LEF)]
set scratch $::env(ABSTRACT_LEF).new
write_abstract_lef -bloat_occupied_layers $scratch

set die_rect [format "%g %g %g %g" {*}$die_um]
set lef [open $scratch]
set in_obs 0
set obs_layers {}
while {[gets $lef line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    OBS { set in_obs 1 }
    END { set in_obs 0 }
    LAYER { if {$in_obs} { set layer [lindex $words 1] } }
    RECT {
      if {$in_obs} {
        set rect [format "%g %g %g %g" {*}[lrange $words 1 4]]
        if {$rect ne $die_rect} {
          close $lef
          error "abstract_lef: obstruction on $layer is {$rect}, not the die {$die_rect}"
        }
        lappend obs_layers $layer
      }
    }
  }
}
close $lef
foreach layer $routing_layers {
  if {$layer ni $obs_layers} { error "abstract_lef: no obstruction on $layer" }
}
file rename -force $scratch $::env(ABSTRACT_LEF)
puts "abstract_lef: [llength [$block getBTerms]] pins, obstructions over the die ($die_rect) on $obs_layers, written to $::env(ABSTRACT_LEF)"
