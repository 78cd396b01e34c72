# ECO on the routed top (ORFS run step): remove the port drivers that the scan
# stitch left behind, and write the database to ECO_OUTPUT, from which
# eco_route.tcl (flow/common) repairs timing.
#
# Synthesis drives each scan_out[k], which the RTL ties low, through a tie
# cell and a buffer. The stitch (scan_stitch.tcl) moved the port to a net of
# its own, scan_out_net_k, but left the buffer driving its old net, which
# kept the port's name. That net has no load, and the netlist written from
# the database then names two drivers for the port (sign-off's structure
# check: drivers that can fight, tb03). This removes the buffer, the tie cell
# and both nets with their wires, fills the sites that they free, and proves
# that no other net lost its wires.

source $::env(SCRIPTS_DIR)/util.tcl
foreach var {ECO_SOURCE ECO_OUTPUT} {
  if {![info exists ::env($var)]} { error "eco_ports: $var is not set" }
}
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]

proc eco_routed_nets {block} {
  set routed {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { lappend routed [$net getName] }
  }
  return [lsort $routed]
}
proc eco_single_driver {net} {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { lappend loads $iterm }
  }
  return [list $drivers $loads]
}

set removed_insts {}
set removed_nets {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm scan_out\[$chain\]]
  if {$port eq "NULL"} { error "eco_ports: no port scan_out\[$chain\]" }
  set port_net [$port getNet]
  set old_net [$block findNet scan_out\[$chain\]]
  if {$old_net eq "NULL" || $old_net eq $port_net} {
    puts "eco_ports: scan_out\[$chain\] has no stale net"
    continue
  }
  # The stale net: one buffer drives it, nothing reads it, no port is on it
  if {[llength [$old_net getBTerms]] != 0} { error "eco_ports: [$old_net getName] is on a port" }
  lassign [eco_single_driver $old_net] drivers loads
  if {[llength $drivers] != 1 || [llength $loads] != 0} {
    error "eco_ports: [$old_net getName] has [llength $drivers] drivers and [llength $loads] loads, not 1 and 0"
  }
  set buffer [[lindex $drivers 0] getInst]
  set buffer_master [[$buffer getMaster] getName]
  if {![string match BUF* $buffer_master]} { error "eco_ports: [$buffer getName] is $buffer_master, not a buffer" }
  set tie_net [[$buffer findITerm A] getNet]
  lassign [eco_single_driver $tie_net] drivers loads
  if {[llength $drivers] != 1 || [llength $loads] != 1 || [llength [$tie_net getBTerms]] != 0} {
    error "eco_ports: [$tie_net getName] behind [$buffer getName] has [llength $drivers] drivers and [llength $loads] loads, not 1 and 1"
  }
  set tie [[lindex $drivers 0] getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} { error "eco_ports: [$tie getName] is not a tie cell" }
  puts "eco_ports: scan_out\[$chain\]: remove [$buffer getName] ($buffer_master), [$tie getName] ([[$tie getMaster] getName]), nets [$old_net getName] and [$tie_net getName]"
  lappend removed_insts $buffer $tie
  lappend removed_nets $old_net $tie_net
}

set routed_before [eco_routed_nets $block]
set removed_names [lsort [lmap net $removed_nets {$net getName}]]
foreach net $removed_nets { odb::dbNet_destroy $net }
foreach inst $removed_insts { odb::dbInst_destroy $inst }

# Fill the freed sites, as the flow's fill step does
set insts_before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
puts "eco_ports: [expr {[llength [$block getInsts]] - $insts_before}] filler cells added"
check_placement -verbose
global_connect

# Supply pins that the global connection skipped
# global_connect passes over cells marked do-not-touch (ODB-0383), which the
# trunk's are from the tree on, and in tree steps before that rule came into
# cts.tcl (tb08, tb09) the trunk's 22 inverters kept their supply pins on no
# net, which sign-off's grid check fails. Each such pin joins the net of its
# kind here, with the cell's mark lifted for the connection (ODB-0369).
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set supply_joined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {![dict exists $supply_nets $kind] || [$iterm getNet] ne "NULL"} continue
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [dict get $supply_nets $kind]
    $inst setDoNotTouch $kept
    incr supply_joined
  }
}
puts "eco_ports: $supply_joined supply pins joined to their nets"

# Every other wire must still be there
set expected {}
foreach name $routed_before {
  if {[lsearch -exact $removed_names $name] < 0} { lappend expected $name }
}
set routed_after [eco_routed_nets $block]
if {$routed_after ne $expected} {
  error "eco_ports: [expr {[llength $expected] - [llength $routed_after]}] nets lost their wires"
}
puts "eco_ports: [llength $removed_insts] cells and [llength $removed_nets] nets removed, [llength $routed_after] routed nets kept"

orfs_write_db $::env(ECO_OUTPUT)
