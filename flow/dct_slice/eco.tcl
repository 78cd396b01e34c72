# Timing ECO on the routed slice (ORFS run step, one session, CORNERS = slow fast)
#
# Reads the finished database of the base flow (ECO_SOURCE/6_final.odb) with
# its extracted SPEF at both corners, repairs slew and capacitance, then setup
# and hold, places only the new and resized cells, routes again only the nets
# whose pins changed or moved, and writes 6_1_fill.odb and 6_1_fill.sdc of its
# own flow variant, from which the flow's do-6_report and do-gds finish it.
#
# Parasitics: the global-route estimate is set up first and the SPEF read
# over it, so that untouched nets keep their extracted values and every net
# that the repair changes is estimated again from its global route.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach var {ECO_SOURCE SLICE_SDC} {
  if {![info exists ::env($var)]} { error "eco: $var is not set" }
}
if {[llength $::env(CORNERS)] != 2} { error "eco: CORNERS must name the slow and the fast corner" }

read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -clock M5-M6
set_wire_rc -clock -layers {M5 M6}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Constraints as the flow reads them after the tree (post_cts.tcl)
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]

# Fillers out, so that new and resized cells find room
remove_fillers

# Snapshot: master and location of every instance, pins of every net
proc eco_snapshot {block} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}
lassign [eco_snapshot $block] before_insts before_nets

global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# Repair
# ECO_SLEW_MARGIN (%): sign-off reads 21 pins up to 348 ps against 320 ps on
# the extracted wires, which the estimate reads lower.
# ECO_SETUP_MARGIN (ps): the estimate on changed nets was 4 to 5 ps better
# than sign-off at global route (-74.2 against -78.6 ps, be04).
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_TNS_END_PERCENT) \
  -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Place new and resized cells only
lassign [eco_snapshot $block] after_insts after_nets
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [dict get $after_insts $name]} {
    lappend changed $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
lassign [eco_snapshot $block] placed_insts placed_nets

# Nets to route again: new nets, nets whose pins changed, and every net on a
# new, resized or moved cell
set touched [dict create]
dict for {name pins} $placed_nets {
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [dict get $placed_insts $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set removed 0
dict for {name record} $before_insts {
  if {![dict exists $placed_insts $name]} { incr removed }
}
puts "eco: [llength $changed] new or resized cells, $removed removed, [dict size $touched] nets to route again ($destroyed had wires)"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
estimate_parasitics -global_routing
puts "eco: after repair, on the global-route estimate"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# Detailed route of what changed, as the flow's detailed route step runs it
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1]
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$drt_args
if {![design_is_routed]} { error "eco: design has unrouted nets" }
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fillers and supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: 6_1_fill.odb written"
