# Timing ECO on the routed slice, third session (ORFS run step, CORNERS =
# slow fast): slew repair with placement and routing of only what it changes.
#
# After the Vt swaps (eco.tcl, eco_apply.tcl) sign-off read 13 pins a few ps
# over the 320 ps slew limit (be05), on nets whose drivers are already LVT:
# a scan flop's QN with eleven loads and two long scan-in wires. This session
# reads the swapped database (ECO_INPUT) with the routed parasitics, lets
# repair_design size and buffer against ECO_SLEW_MARGIN_PCT under the limit,
# legalizes only new and resized cells, removes the wires of every net whose
# pins changed or moved, and routes those nets again incrementally. It fails
# if any other net lost its wires or if a net is left unrouted, and writes
# 6_1_fill.odb of the ECO's flow variant.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach var {ECO_INPUT ECO_SPEF SLICE_SDC ECO_SLEW_MARGIN_PCT} {
  if {![info exists ::env($var)]} { error "eco_route: $var is not set" }
}
if {[llength $::env(CORNERS)] != 2} { error "eco_route: CORNERS must name the slow and the fast corner" }

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_thread_count $::env(NUM_CORES)

# Constraints as the flow reads them after the tree (post_cts.tcl)
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# Routing set-up of the global-route stage (global_route.tcl)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
set_wire_rc -clock -layers {M5 M6}
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15

proc eco_routed_nets {block} {
  set routed {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { lappend routed [$net getName] }
  }
  return [lsort $routed]
}
proc eco_inst_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
puts "eco_route: before repair"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set routed_before [eco_routed_nets $block]
set insts_before [eco_inst_state $block]
set pins_before [eco_net_pins $block]

repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -verbose

# Only new and resized cells move: the rest is locked while they are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name]} continue
  if {[lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets whose pins changed, or whose cells moved or changed master, are routed again
set insts_after [eco_inst_state $block]
set moved {}
dict for {name state} $insts_after {
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
    lappend moved $name
  }
}
set dirty [dict create]
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set dirty [$net getName] 1 }
  }
}
dict for {name pins} [eco_net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set dirty $name 1
  }
}
set destroyed 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco_route: [llength $moved] cells new, resized or moved; [dict size $dirty] nets to route again, $destroyed of them had wires"

# Every wire that was not removed on purpose must still be there
set kept {}
foreach name $routed_before {
  if {![dict exists $dirty $name]} { lappend kept $name }
}
set routed_now [eco_routed_nets $block]
set lost {}
foreach name $kept {
  if {[lsearch -exact -sorted $routed_now $name] < 0} { lappend lost $name }
}
if {[llength $lost]} {
  error "eco_route: [llength $lost] untouched nets lost their wires, such as [lrange $lost 0 4]"
}

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args

# Every signal net with more than one pin has wires again
set open {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
if {[llength $open]} {
  error "eco_route: [llength $open] nets are unrouted, such as [lrange $open 0 4]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "eco_route: [llength [eco_routed_nets $block]] routed nets"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
