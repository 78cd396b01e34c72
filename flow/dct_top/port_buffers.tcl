# Port buffers of the top, sourced by the post-tree hook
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
#   TOP_PORT_BUFFER_INPUT_SKIP  input ports left alone (glob patterns)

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

# Input ports whose first cell stands far from the pin
# The flow buffers every input port at the floorplan, and global placement
# pulls that buffer to its loads: on tb12's global route hbm0_credit's buffer
# stood 149 um from its pin, core_rst_n's 145 um and far_credit's 97 um, and
# req1_valid's (input622) away from its pin as well, so that the port's
# driver model drove the long wire, which no repair can buffer. tb12's setup
# repair at global route stalled at -16.9 ps behind hbm0_credit, and its
# routed base missed setup by 62.8 ps behind req1_valid. A lone buffer on such
# a port's net now moves beside the pin, where the long wire becomes its
# output net, which the repairs after the tree and at global route see; a
# port net with other loads gets a new buffer beside the pin. The clock ports
# and the static test inputs (TOP_PORT_BUFFER_INPUT_SKIP) are left alone.
set input_moved 0
set input_added 0
set input_longest 0
set input_skip [expr {[info exists ::env(TOP_PORT_BUFFER_INPUT_SKIP)] ? $::env(TOP_PORT_BUFFER_INPUT_SKIP) : ""}]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set port_name [$bterm getName]
  set skipped 0
  foreach pattern $input_skip {
    if {[string match $pattern $port_name]} { set skipped 1 }
  }
  if {$skipped} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  # Distance to the nearest load
  set distance -1
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] load_x load_y
    }
    set load_distance [expr {abs($port_x - $load_x) + abs($port_y - $load_y)}]
    if {$distance < 0 || $load_distance < $distance} { set distance $load_distance }
  }
  if {$distance <= $port_limit} continue
  set x [expr {min(max($port_x - $port_width / 2, [$core xMin]), [$core xMax] - $port_width)}]
  set y [expr {min(max($port_y - $port_height / 2, [$core yMin]), [$core yMax] - $port_height)}]
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]] \
      && ![$first isDoNotTouch] && [$first getPlacementStatus] eq "PLACED"} {
    $first setLocation $x $y
    incr input_moved
  } else {
    # The loads go to a new net behind a new buffer; the port's net keeps
    # the port and the buffer's input
    set feed [odb::dbNet_create $block port_input_$input_added]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $feed
    }
    set buffer [odb::dbInst_create $block $port_master port_input_buffer_$input_added]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $feed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr input_added
  }
  set input_longest [expr {max($input_longest, $distance)}]
}

global_connect
utl::info FLW 1041 "port buffers: $input_moved input buffers moved beside their pins and $input_added added, each first cell over $::env(TOP_PORT_BUFFER_UM) um from its pin, the farthest [format %.1f [expr {$input_longest / double($dbu)}]] um"
utl::info FLW 992 "port buffers: $port_count output ports driven from over $::env(TOP_PORT_BUFFER_UM) um ($::env(TOP_PORT_BUFFER_SCAN_UM) um for scan outputs), the farthest [format %.1f [expr {$port_longest / double($dbu)}]] um"
