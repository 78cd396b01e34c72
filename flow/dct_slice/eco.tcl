# Timing ECO on the routed slice by threshold-voltage swaps, first session:
# choose the swaps (ORFS run step, CORNERS = slow fast)
#
# An RVT cell and its LVT twin share their outline and pins, so a swap needs
# no placement and no routing, and the extracted parasitics stay valid. This
# session reads the finished database of the base flow (ECO_SOURCE/6_final.odb)
# with its SPEF at both corners, lets setup repair make only Vt swaps, swaps
# the drivers of nets that break the slew target, and writes the swaps to
# ECO_SWAPS. The resizer drops the wires of every net on a cell that it
# swaps, so eco_apply.tcl makes the same swaps on a fresh copy of the
# database. A repair that also sized and buffered needed a whole new detailed
# route (be05).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach var {ECO_SOURCE SLICE_SDC ECO_SETUP_MARGIN ECO_SETUP_ITERATIONS ECO_SLEW_TARGET_PS ECO_HOLD_MARGIN ECO_HOLD_SETUP_ROOM ECO_HOLD_ROUNDS ECO_SWAPS} {
  if {![info exists ::env($var)]} { error "eco: $var is not set" }
}
if {[llength $::env(CORNERS)] != 2} { error "eco: CORNERS must name the slow and the fast corner" }

read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Constraints as the flow reads them after the tree (post_cts.tcl)
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
# The resizer estimates the nets that it touches from the global route; every
# other net keeps its extracted parasitics
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

# Snapshot of every instance and net, to prove afterwards that only masters changed
proc eco_snapshot {block} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set insts [$inst getName] [list [$master getWidth] [$master getHeight] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}
proc eco_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
lassign [eco_snapshot $block] before_insts before_nets
set before_masters [eco_masters $block]

puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# Setup by Vt swaps only
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose

# The twin of a cell in the other flavour (from R to L or from L to R), or nothing
proc eco_lvt_twin {master} {
  return [eco_vt_twin $master R L]
}
proc eco_vt_twin {master from to} {
  set name [$master getName]
  if {![regsub "_${from}\$" $name "_$to" twin_name]} { return "" }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} { return "" }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    error "eco: $twin_name and $name differ in size"
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL"} { error "eco: $twin_name has no pin [$mterm getName]" }
    set shapes [lmap box [[lindex [$mterm getMPins] 0] getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set twin_shapes [lmap box [[lindex [$other getMPins] 0] getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    if {$shapes ne $twin_shapes} { error "eco: pin [$mterm getName] of $twin_name differs from $name" }
  }
  return $twin
}

# Slew: drivers of nets with a pin over the target go to LVT
# Sign-off read 21 pins between 320 and 348 ps against the 320 ps limit on the
# extracted wires (be04), and this session reads the same pins.
set slew_swaps 0
foreach round {1 2} {
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_SLEW_TARGET_PS)} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  foreach name [lsort -unique $drivers] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set twin [eco_lvt_twin [$inst getMaster]]
    if {$twin eq ""} {
      puts "eco: slew driver $name ([[$inst getMaster] getName]) has no LVT twin"
      continue
    }
    replace_cell [get_cells $name] [$twin getName]
    incr slew_swaps
  }
}
puts "eco: $slew_swaps slew drivers swapped to LVT"

# Hold by Vt swaps to RVT
# be08's routed slice met setup by 21 ps with no swap but missed hold by
# 1.5 ps on one SRAM address input at FF, which the flow's hold margin had
# covered at global route. An LVT cell on the worst hold path goes to its RVT
# twin when its output has ECO_HOLD_SETUP_ROOM ps of setup slack to give,
# until no endpoint lies within ECO_HOLD_MARGIN ps or no cell is left to swap.
# Clock-tree cells and clock gates stay as they are. The launching flip-flop
# counts among the path's cells: be08's failing path had RVT cells only
# between its LVT flip-flop and the SRAM, so the flip-flop's twin was the one
# swap to make.
set hold_swaps 0
for {set round 0} {$round < $::env(ECO_HOLD_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN)]
  if {![llength $ends]} break
  # Each path's cells are read first, since any later query of the timer
  # (a pin's slack, or a swap) drops the paths that it found; then a cell is
  # chosen on each path, and the choices are swapped together
  set path_cells {}
  foreach path_end $ends {
    set cells {}
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port]} { lappend cells [$pin instance] }
    }
    lappend path_cells $cells
  }
  set chosen {}
  foreach cells $path_cells {
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      set twin [eco_vt_twin $master L R]
      if {$twin eq ""} continue
      set clock 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
      }
      if {$clock} continue
      set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
      set room [get_property $output slack_max]
      if {$room < $::env(ECO_HOLD_SETUP_ROOM)} continue
      dict set chosen [get_full_name $cell] [list $cell [$master getName] [$twin getName] $room]
      break
    }
  }
  if {![dict size $chosen]} break
  dict for {name choice} $chosen {
    lassign $choice cell from to room
    puts "eco: hold: $name from $from to $to, setup slack [format %.1f $room] ps at its output"
    replace_cell $cell $to
    incr hold_swaps
  }
}
puts "eco: $hold_swaps cells swapped to RVT for hold"

# Only masters may have changed, each to a twin of the same outline
lassign [eco_snapshot $block] after_insts after_nets
if {$before_insts ne $after_insts} { error "eco: an instance was added, removed, moved or resized" }
if {$before_nets ne $after_nets} { error "eco: a net was changed" }
set swaps {}
dict for {name master} [eco_masters $block] {
  set old [dict get $before_masters $name]
  if {$old eq $master} continue
  if {[regsub {_[RL]$} $old {} ] ne [regsub {_[RL]$} $master {}]} {
    error "eco: $name went from $old to $master, which is not a Vt twin"
  }
  lappend swaps [list $name $old $master]
}
puts "eco: [llength $swaps] cells swapped to another Vt"

puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# The first line gives the count, so that a slice that needs no swap (be08)
# leaves a file that says so, apart from a run that wrote nothing
set output [open $::env(ECO_SWAPS) w]
puts $output "# swaps [llength $swaps]"
# Each line is a Tcl list, so that a name with escaped brackets reads back as
# the database holds it
foreach swap $swaps {
  puts $output $swap
}
close $output
puts "eco: [llength $swaps] swaps written to $::env(ECO_SWAPS)"
