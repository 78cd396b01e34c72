# Timing ECO on the routed slice by threshold-voltage swaps, second session:
# make the swaps that eco.tcl chose on a fresh copy of the routed database
# (ORFS run step) and write it to ECO_OUTPUT, from which eco_route.tcl
# repairs slew

source $::env(SCRIPTS_DIR)/util.tcl
foreach var {ECO_SOURCE ECO_SWAPS ECO_OUTPUT} {
  if {![info exists ::env($var)]} { error "eco_apply: $var is not set" }
}
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]

proc eco_routed_nets {block} {
  set routed {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { lappend routed [$net getName] }
  }
  return $routed
}
set routed [eco_routed_nets $block]

# Swaps, each checked against the master it replaces
set source [open $::env(ECO_SWAPS)]
if {[gets $source header] < 0 || ![regexp {^# swaps (\d+)$} $header -> expected]} {
  error "eco_apply: $::env(ECO_SWAPS) does not start with its count"
}
set count 0
while {[gets $source line] >= 0} {
  if {[llength $line] != 3} { error "eco_apply: unparsed line: $line" }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_apply: no instance $name" }
  if {[[$inst getMaster] getName] ne $old} { error "eco_apply: $name is [[$inst getMaster] getName], not $old" }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} { error "eco_apply: no master $new" }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} { error "eco_apply: $new and $old differ in width" }
  if {![$inst swapMaster $master]} { error "eco_apply: $name could not take $new" }
  incr count
}
close $source
if {$count != $expected} { error "eco_apply: $count swaps in $::env(ECO_SWAPS), its first line gives $expected" }

# Every wire must still be there
set after [eco_routed_nets $block]
if {$after ne $routed} {
  error "eco_apply: [expr {[llength $routed] - [llength $after]}] nets lost their wires"
}
puts "eco_apply: $count swaps made, [llength $after] routed nets kept"

orfs_write_db $::env(ECO_OUTPUT)
