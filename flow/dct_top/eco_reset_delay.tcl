# A delay chain ahead of the reset synchronizers' reset pins, sourced by the
# post-tree hook (post_cts.tcl), so that the chains are placed and routed with
# the rest of the block, and again by the routed ECO's edits (eco_edit.tcl),
# which leaves a pin already behind a chain alone.
#
# In shift mode sign-off checks removal from core_rst_n and apb_rst_n to the
# synchronizers' asynchronous reset pins (RESETN of DFFASRHQNx1), counted from
# the port budget. On tb08 those checks missed by up to 28.5 ps at FF
# (core_rst_n into u_reset/gen_hbm_sync[0]) and 15.8 ps at SS (apb_rst_n),
# while their recovery checks in shift mode had over 6 ns to spare. The
# functional constraints leave the reset ports' hold out, so the flow's hold
# repair never sees these checks. A chain at the ports (tb09) delayed the
# reset's path through the port reset gates to the valid and credit outputs as
# well, which then missed its bound by 96.1 ps. Here each net that drives a
# synchronizer's RESETN keeps its other loads, and only the RESETN pins move
# behind TOP_RESET_DELAY_STAGES cells of TOP_RESET_DELAY_CELL, placed at the
# pins' centre and legalized with the ECO's other new cells. In functional
# mode those paths sit under the reset's 1,250 ps bound (func.sdc), far above
# the chain's delay.
#
# Settings:
#   TOP_RESET_DELAY_CELL    the delay cell
#   TOP_RESET_DELAY_STAGES  cells in each chain
#   TOP_RESET_DELAY_MASTER  master of the synchronizers' flops
#   TOP_RESET_DELAY_PREFIX  name prefix of the chains' cells and nets
#                           (tree step: tree_reset, ECO: eco_reset)

foreach var {TOP_RESET_DELAY_CELL TOP_RESET_DELAY_STAGES TOP_RESET_DELAY_MASTER} {
  if {![info exists ::env($var)]} { error "eco_reset_delay: $var is not set" }
}
set reset_stages $::env(TOP_RESET_DELAY_STAGES)
set reset_prefix [expr {[info exists ::env(TOP_RESET_DELAY_PREFIX)] ? $::env(TOP_RESET_DELAY_PREFIX) : "eco_reset"}]
if {$reset_prefix ni {tree_reset eco_reset}} { error "eco_reset_delay: TOP_RESET_DELAY_PREFIX is $reset_prefix" }
if {![string is integer -strict $reset_stages] || $reset_stages < 1} {
  error "eco_reset_delay: TOP_RESET_DELAY_STAGES is $reset_stages"
}
set reset_block [ord::get_db_block]
set reset_master [[ord::get_db] findMaster $::env(TOP_RESET_DELAY_CELL)]
if {$reset_master eq "NULL"} { error "eco_reset_delay: no master $::env(TOP_RESET_DELAY_CELL)" }

# RESETN pins of the synchronizers' flops, by the net that drives them
set reset_nets [dict create]
set reset_pins 0
foreach inst [$reset_block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_RESET_DELAY_MASTER)} continue
  set iterm [$inst findITerm RESETN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_reset_delay: [$inst getName] has no net on RESETN"
  }
  incr reset_pins
  # A pin behind a chain already (built in the tree step) stays as it is
  if {[regexp {^(tree|eco)_reset_net_} [[$iterm getNet] getName]]} continue
  dict lappend reset_nets [[$iterm getNet] getName] $iterm
}
if {$reset_pins == 0} {
  error "eco_reset_delay: no $::env(TOP_RESET_DELAY_MASTER) in the block"
}

set reset_chain 0
dict for {name iterms} $reset_nets {
  set net [$reset_block findNet $name]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  set delayed [odb::dbNet_create $reset_block ${reset_prefix}_net_${reset_chain}_$reset_stages]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $delayed
  }
  set input $net
  for {set stage 1} {$stage <= $reset_stages} {incr stage} {
    set cell [odb::dbInst_create $reset_block $reset_master ${reset_prefix}_delay_${reset_chain}_$stage]
    [$cell findITerm A] connect $input
    set output [expr {$stage == $reset_stages ? $delayed : \
      [odb::dbNet_create $reset_block ${reset_prefix}_net_${reset_chain}_$stage]}]
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set input $output
  }
  puts "eco_reset_delay: $name delayed by $reset_stages $::env(TOP_RESET_DELAY_CELL) for [llength $iterms] RESETN pins"
  incr reset_chain
}
puts "eco_reset_delay: $reset_chain new chains for $reset_pins synchronizer reset pins"
