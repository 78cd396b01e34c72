# Static drop of the top's grid with the slices' power alone, an estimate for
# judging a grid on the floorplan before placement. It is no sign-off figure:
# the spine's cells draw no current here (every instance but the slices is
# taken out of the loaded copy), and each slice draws IR_SLICE_W.
#
# IR_ODB: a database with the grid; IR_NET: VDD or VSS; IR_OUT: the voltage
# file to write; IR_SLICE_W: the power of one slice in watts. The feed points
# are the bumps of flow/dct_top/bumps.toml (bumps.tcl).

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set rail $::env(IR_NET)
set net [$block findNet $rail]
if {$net eq "NULL"} { utl::error FLW 1021 "ir estimate: no net $rail" }

# Layers that the technology LEF gives no sheet resistance (M8, M9) take
# M7's, and the cuts take the platform's resistances (setRC.tcl, in kohm)
set m7_resistance [[$tech findLayer M7] getResistance]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getResistance] == 0} { $layer setResistance $m7_resistance }
}
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  set layer [$tech findLayer $cut]
  if {$layer ne "NULL" && [$layer getResistance] == 0} { $layer setResistance $ohms }
}

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dct_slice"} {
    psm::set_inst_power $inst [sta::cmd_scene] $::env(IR_SLICE_W)
    incr slices
  } else {
    odb::dbInst_destroy $inst
  }
}
if {$slices != 8} { utl::error FLW 1022 "ir estimate: $slices slices, expected 8" }

# Feed points: the rail's pins become plain wires, and a pin of 1.6 um
# squares at the bump list's points feeds the rail
set stream [open [file join [file dirname [info script]] bumps.toml]]
set text [read $stream]
close $stream
if {![regexp "sources.$rail = \\\[(.*?)\n\\\]" $text -> body]} {
  utl::error FLW 1023 "ir estimate: no sources.$rail in bumps.toml"
}
set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
if {[llength $points] == 0} { utl::error FLW 1024 "ir estimate: no feed points for $rail" }
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_estimate_feed] }
set pin [odb::dbBPin_create $port]
set m9 [$tech findLayer M9]
set half [expr {round(0.8 * $dbu)}]
foreach {all x y} $points {
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  odb::dbBox_create $pin $m9 [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
}
$pin setPlacementStatus FIRM
utl::info FLW 1025 "ir estimate: $rail fed at [expr {[llength $points] / 3}] points, $slices slices at $::env(IR_SLICE_W) W"
analyze_power_grid -net $rail -voltage_file $::env(IR_OUT)
