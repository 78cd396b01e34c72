# Output-port buffers of the top, sourced by the post-tree hook
#
# The resizer repairs slew at cell pins but not at the block's output ports:
# on tb08's placement a repair_design run found 11 slew violations and left
# scan_out[7] at 1,580.6 ps, unchanged, where its inverter stood 543 um from
# the west-edge port beside the chain's last flop (the scan stitch places it
# there), and hbm1_flit[127] at 362.3 ps. Each output port whose driver
# stands more than TOP_PORT_BUFFER_UM from it therefore gets a buffer beside
# the port, and the long wire moves to the buffer's input, a cell pin that
# the repairs after the tree and at global route do see.
#
# A scan output is driven by the stitch's INVx2, weaker than the functional
# ports' drivers, so it gets its buffer from a shorter distance: tb10's
# scan_out[1], 55 um from its inverter, read 339.9 ps at global route
# against the 320 ps limit, while the 47 functional ports whose BUFx2 stands
# 20 to 60 um away read under it.
#
# Settings:
#   TOP_PORT_BUFFER_UM       least distance (Manhattan, um) from driver to port
#   TOP_PORT_BUFFER_SCAN_UM  the same for the scan_out ports
#   TOP_PORT_BUFFER          the buffer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach setting {TOP_PORT_BUFFER_UM TOP_PORT_BUFFER_SCAN_UM TOP_PORT_BUFFER} {
  if {![info exists ::env($setting)]} {
    utl::error FLW 990 "port buffers: $setting is not set"
  }
}
set port_master [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)]
if {$port_master eq "NULL"} {
  utl::error FLW 991 "port buffers: buffer $::env(TOP_PORT_BUFFER) not found"
}
set port_limit [expr {round($::env(TOP_PORT_BUFFER_UM) * $dbu)}]
set scan_limit [expr {round($::env(TOP_PORT_BUFFER_SCAN_UM) * $dbu)}]
set core [$block getCoreArea]
set port_width [$port_master getWidth]
set port_height [$port_master getHeight]
set port_count 0
set port_longest 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[llength $drivers] != 1} continue
  set driver [lindex $drivers 0]
  lassign [$driver getAvgXY] found driver_x driver_y
  if {!$found} {
    set location [[$driver getInst] getLocation]
    lassign $location driver_x driver_y
  }
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {abs($port_x - $driver_x) + abs($port_y - $driver_y)}]
  set limit [expr {[string match {scan_out*} [$bterm getName]] ? $scan_limit : $port_limit}]
  if {$distance <= $limit} continue

  # The driver and any other loads go to a new net; the port's net keeps
  # the port and the buffer's output
  set feed [odb::dbNet_create $block port_feed_$port_count]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $feed
  }
  set buffer [odb::dbInst_create $block $port_master port_buffer_$port_count]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  set x [expr {min(max($port_x - $port_width / 2, [$core xMin]), [$core xMax] - $port_width)}]
  set y [expr {min(max($port_y - $port_height / 2, [$core yMin]), [$core yMax] - $port_height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_longest [expr {max($port_longest, $distance)}]
  incr port_count
}
global_connect
utl::info FLW 992 "port buffers: $port_count output ports driven from over $::env(TOP_PORT_BUFFER_UM) um ($::env(TOP_PORT_BUFFER_SCAN_UM) um for scan outputs), the farthest [format %.1f [expr {$port_longest / double($dbu)}]] um"
