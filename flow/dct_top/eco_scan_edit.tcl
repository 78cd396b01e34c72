# Edit of the top's routed ECO (sourced by flow/common/eco_route.tcl through
# ECO_EDIT_TCL, before its repairs): no scan segment may end on a
# synchronizer's first stage.
#
# tb03's chain 0 ends its apb_clk segment on
# u_apb_regs/u_acknowledge_sync/first_stage, whose output then reaches the
# lockup latch as well as its second stage, and sign-off's crossings check
# fails the synchronizer. Such a stage trades places with the flop before it:
# it takes that flop's scan input, that flop takes the stage's old load (the
# latch or the slice's scan input), and that load takes the stage's old scan
# input. Each stage inverts, so the chain's parity is kept. The chain report
# (ECO_CHAIN_REPORT_IN) is written again with the two entries swapped
# (ECO_CHAIN_REPORT_OUT); the stitch itself now avoids such ends.

foreach var {ECO_CHAIN_REPORT_IN ECO_CHAIN_REPORT_OUT} {
  if {![info exists ::env($var)]} { error "eco_scan_edit: $var is not set" }
}
set edit_block [ord::get_db_block]

set source [open $::env(ECO_CHAIN_REPORT_IN)]
set lines [split [string trimright [read $source] \n] \n]
close $source

proc eco_scan_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_scan_edit: no instance $name" }
  return $inst
}
proc eco_scan_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_scan_edit: [$inst getName]/$pin has no net" }
  return $iterm
}

set swaps 0
for {set index 1} {$index < [llength $lines] - 1} {incr index} {
  set line [lindex $lines $index]
  if {![regexp {^  (\S+) (apb_clk|core_clk)$} $line -> stage clock]} continue
  if {![string match *first_stage* $stage]} continue
  set next [lindex $lines [expr {$index + 1}]]
  if {[regexp {^  (\S+) (apb_clk|core_clk)$} $next]} continue
  # The stage ends its segment: find its load
  if {[regexp {^  (\S+) lockup$} $next -> latch]} {
    set load [eco_scan_pin [eco_scan_inst $edit_block $latch] D]
  } elseif {[regexp {^  (\S+) (scan_in\[\d+\]) to } $next -> slice pin]} {
    set load [eco_scan_pin [eco_scan_inst $edit_block $slice] $pin]
  } else {
    error "eco_scan_edit: $stage ends its segment before '$next', which this edit does not handle"
  }
  set previous_line [lindex $lines [expr {$index - 1}]]
  if {![regexp {^  (\S+) (apb_clk|core_clk)$} $previous_line -> previous previous_clock]
      || $previous_clock ne $clock || [string match *first_stage* $previous]} {
    error "eco_scan_edit: $stage has no flop of its own clock before it"
  }
  set stage_inst [eco_scan_inst $edit_block $stage]
  set previous_inst [eco_scan_inst $edit_block $previous]
  set stage_si [eco_scan_pin $stage_inst SI]
  set previous_si [eco_scan_pin $previous_inst SI]
  set net_into_previous [$previous_si getNet]
  set net_into_stage [$stage_si getNet]
  set net_into_load [$load getNet]
  $stage_si disconnect
  $previous_si disconnect
  $load disconnect
  $stage_si connect $net_into_previous
  $previous_si connect $net_into_load
  $load connect $net_into_stage
  puts "eco_scan_edit: $stage now comes before $previous, and $previous drives [[$load getInst] getName]/[[$load getMTerm] getName]"
  set lines [lreplace $lines [expr {$index - 1}] $index $line $previous_line]
  incr swaps
}
set output [open $::env(ECO_CHAIN_REPORT_OUT) w]
puts $output [join $lines \n]
close $output
puts "eco_scan_edit: $swaps segment ends moved off a synchronizer's first stage"
