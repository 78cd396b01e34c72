# Slew repair on the wires of a routed ECO (ORFS run step, CORNERS = slow fast).
#
# eco_route.tcl judges slew on the parasitics that it reads, then routes nets
# again, and a net can come out of that route longer than it went in. This
# step reads ECO_SLEW_INPUT with ECO_SLEW_SPEF, the extraction of its wires
# (the routed ECO's final report), and sizes up the driver of every net with an input pin over ECO_SLEW_TARGET_PS at
# either corner to the strongest cell of its family and Vt
# (eco_repeater_strongest), or of LVT where RVT has none stronger. A resize is taken back where it leaves the worst
# hold slack through the driver's output below ECO_SLEW_HOLD_MARGIN_PS and
# below what it was. The resized cells are legalized with every other cell
# locked; the nets of the cells that changed or moved, and of every cell
# within ECO_ACCESS_HALO_UM of them, are routed again. The wires are then
# extracted (OpenRCX, RCX_RULES); the step lists every pin still over the target, and fails
# if one is over ECO_SLEW_LIMIT_PS. Writes ECO_SLEW_OUTPUT.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] eco_repeaters.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach var {ECO_SLEW_INPUT ECO_SLEW_OUTPUT ECO_SDC ECO_CLOCK_LAYERS ECO_LAYER_ADJUSTMENTS
    ECO_SLEW_SPEF ECO_SLEW_TARGET_PS ECO_SLEW_LIMIT_PS ECO_SLEW_HOLD_MARGIN_PS RCX_RULES} {
  if {![info exists ::env($var)] || $::env($var) eq ""} { error "eco_slew: $var is not set" }
}
if {[llength $::env(CORNERS)] != 2} { error "eco_slew: CORNERS must name the slow and the fast corner" }

read_db $::env(ECO_SLEW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(ECO_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Input pins over the target at either corner: {pin slew net} sorted worst first
proc eco_slew_over {target} {
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $target} continue
    lappend over [list [get_full_name $pin] $slew [get_full_name [get_nets -of_objects $pin]]]
  }
  return [lsort -real -decreasing -index 1 $over]
}
proc eco_slew_hold {pin} {
  set worst 1e9
  foreach path [sta::find_timing_paths -through [get_pins $pin] -path_delay min -group_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}

# The input's extraction is read, not made here: extraction reorders the
# wires, and the detailed router then read the kept wires as violations
# (a million markers a third of the way into its first pass)
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SLEW_SPEF) }
set target $::env(ECO_SLEW_TARGET_PS)
set over [eco_slew_over $target]
puts "eco_slew: [llength $over] input pins over $target ps on the extracted wires"
foreach item $over { puts [format "eco_slew:   %-60s %6.1f ps  net %s" {*}$item] }
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Each net's driver, once
set drivers [dict create]
foreach item $over {
  set net [$block findNet [lindex $item 2]]
  if {$net eq "NULL"} { error "eco_slew: no net [lindex $item 2]" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [[$iterm getMTerm] getName] }
  }
  if {[llength [$net getBTerms]] && ![dict size $drivers]} { puts "eco_slew: [lindex $item 2] is driven by a port" }
}
set resized {}
dict for {name output} $drivers {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[$master isBlock]} { puts "eco_slew: $name is a block, left as it is"; continue }
  set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}]
  set strongest [eco_repeater_strongest $master $dont_use]
  # The strongest of RVT gives way to its LVT twin, which has the same footprint
  if {$strongest eq $master && [regexp {^(.+_ASAP7_75t_)R$} [$master getName] -> stem]} {
    set twin [[ord::get_db] findMaster ${stem}L]
    if {$twin ne "NULL"} { set strongest [eco_repeater_strongest $twin $dont_use] }
  }
  if {$strongest eq $master} {
    puts "eco_slew: $name ([$master getName]) is the strongest of its family"
    continue
  }
  set hold_before [eco_slew_hold $name/$output]
  replace_cell $name [$strongest getName]
  set hold_after [eco_slew_hold $name/$output]
  if {$hold_after < $::env(ECO_SLEW_HOLD_MARGIN_PS) && $hold_after < $hold_before} {
    replace_cell $name [$master getName]
    puts [format "eco_slew: %s kept as %s: hold through %s %.1f ps as %s" $name [$master getName] $output $hold_after [$strongest getName]]
    continue
  }
  lappend resized $name
  puts [format "eco_slew: %s sized up from %s to %s (hold through %s %.1f to %.1f ps)" \
    $name [$master getName] [$strongest getName] $output $hold_before $hold_after]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalize the resized cells alone
set locked [lmap inst [$block getInsts] {
  expr {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized [$inst getName]] < 0 ? $inst : [continue]}
}]
foreach inst $locked { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets of the cells that changed or moved, and of the cells beside them
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $state} { lappend changed $inst }
}
set halo [expr {round([info exists ::env(ECO_ACCESS_HALO_UM)] ? $::env(ECO_ACCESS_HALO_UM) * $dbu : 0)}]
set areas [lmap inst $changed {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
# (a changed cell's clock net too, whose pin may have moved)
set dirty [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set dirty [$net getName] $net }
  }
}
proc eco_slew_near {box areas} {
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} { return 1 }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {![eco_slew_near [$inst getBBox] $areas]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set dirty [$net getName] $net }
  }
}
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco_slew: [llength $resized] cells resized, [llength $changed] changed or moved; [dict size $dirty] nets routed again"
global_route -end_incremental
# The detailed router routes every net that has guides, over the wires that
# it has, and the routed ECO leaves guides on every net: only the nets routed
# again keep theirs
set cleared 0
foreach net [$block getNets] {
  if {[dict exists $dirty [$net getName]] || ![llength [$net getGuides]]} continue
  $net clearGuides
  incr cleared
}
puts "eco_slew: guides cleared on $cleared nets that keep their wires"

set args [list -output_drc $::env(REPORTS_DIR)/eco_slew_drc.rpt -verbose 1]
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
    OR_SEED -or_seed DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[env_var_exists_and_non_empty $variable]} { lappend args $flag $::env($variable) }
}
detailed_route {*}$args
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "eco_slew: [llength $unrouted] nets are unrouted, such as [lrange $unrouted 0 4]" }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_slew.spef
foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/6_1_slew.spef }
set left [eco_slew_over $target]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "eco_slew: [llength $left] input pins still over $target ps on the extracted wires"
set broken 0
foreach item $left {
  puts [format "eco_slew:   %-60s %6.1f ps  net %s" {*}$item]
  if {[lindex $item 1] > $::env(ECO_SLEW_LIMIT_PS)} { incr broken }
}
orfs_write_db $::env(ECO_SLEW_OUTPUT)
if {$broken} {
  error "eco_slew: $broken input pins are over the $::env(ECO_SLEW_LIMIT_PS) ps limit on the extracted wires"
}
