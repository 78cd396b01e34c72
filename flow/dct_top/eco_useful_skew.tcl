# Useful skew in the top's routed ECO, sourced by eco_edit.tcl: the registers
# that TOP_SKEW_LIST names move from their clock net to the output of a new
# TOP_SKEW_CELL, which that net drives, so that their clock arrives later by
# the cell's delay. Registers on one clock net share one cell, placed at their
# centre and legalized with the ECO's other new cells; the cell's output net is
# a clock net, routed by the ECO with the clock layers.
#
# TOP_SKEW_LIST is a file of register instance names, one a line; '#' starts a
# comment. The file gives the reason for each group: the sign-off slacks into
# and out of its registers.
#
# It fails on a name that is no instance or has no CLK pin, on a register whose
# clock net is not driven by a buffer of the clock tree, and on a list that
# names nothing. A register behind a skew cell already stays as it is.

foreach var {TOP_SKEW_LIST TOP_SKEW_CELL} {
  if {![info exists ::env($var)]} { error "eco_useful_skew: $var is not set" }
}
set skew_block [ord::get_db_block]
set skew_master [[ord::get_db] findMaster $::env(TOP_SKEW_CELL)]
if {$skew_master eq "NULL"} { error "eco_useful_skew: no master $::env(TOP_SKEW_CELL)" }
if {![file readable $::env(TOP_SKEW_LIST)]} { error "eco_useful_skew: cannot read $::env(TOP_SKEW_LIST)" }

set skew_names {}
set skew_file [open $::env(TOP_SKEW_LIST)]
while {[gets $skew_file line] >= 0} {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line ne ""} { lappend skew_names $line }
}
close $skew_file
if {[llength $skew_names] == 0} { error "eco_useful_skew: $::env(TOP_SKEW_LIST) names no register" }

# The registers by the clock net that drives them
set skew_groups [dict create]
set skew_kept 0
foreach name $skew_names {
  set inst [$skew_block findInst $name]
  if {$inst eq "NULL"} { error "eco_useful_skew: no instance $name" }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_useful_skew: $name has no clock net on CLK" }
  set net [$iterm getNet]
  if {[string match eco_skew_net_* [$net getName]]} {
    incr skew_kept
    continue
  }
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
    error "eco_useful_skew: the clock net [$net getName] of $name is not driven by a buffer of the tree"
  }
  dict lappend skew_groups [$net getName] $iterm
}

set skew_count 0
dict for {net_name iterms} $skew_groups {
  set net [$skew_block findNet $net_name]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set cell [odb::dbInst_create $skew_block $skew_master eco_skew_$skew_count]
  set output [odb::dbNet_create $skew_block eco_skew_net_$skew_count]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $cell setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $cell setPlacementStatus PLACED
  puts "eco_useful_skew: eco_skew_$skew_count ($::env(TOP_SKEW_CELL)) between $net_name and [llength $iterms] registers"
  incr skew_count
}
puts "eco_useful_skew: $skew_count cells, [expr {[llength $skew_names] - $skew_kept}] registers moved, $skew_kept already behind one"
