# Post-clock-tree hook of the top: group delays, constraints with the built tree, scan order, repair

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clocks through the built tree, on the placement's constraints
set_propagated_clock [all_clocks]

# Trunk cells stay where the tree step legalized them
foreach name $::top_trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}

# Leaves left off their tree
# The tree builder can leave a sink of a group's root net on no net: on
# t10's placement it dropped one of spine_west_3_part1's 35 leaves (its
# summary counted 37 sinks with 3 dummy loads), an ICG clone whose 16
# registers then had no clock. Such a leaf joins the net of the nearest leaf
# of its group, which stands at the same depth of the same tree.
set rejoined 0
dict for {group leaves} $::leaf_cells {
  set floating {}
  set connected {}
  foreach name $leaves {
    set inst [$block findInst $name]
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {[$iterm getNet] eq "NULL"} { lappend floating $iterm } else { lappend connected $iterm }
  }
  foreach iterm $floating {
    if {![llength $connected]} { utl::error FLW 1032 "group $group: no leaf is on a clock net" }
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set nearest_distance 0
    foreach other $connected {
      lassign [[$other getInst] getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    $iterm connect [$nearest getNet]
    incr rejoined
    utl::warn FLW 1033 [format "leaf %s of %s was on no clock net and joins %s, %.1f um away" \
      [[$iterm getInst] getName] $group [[$nearest getNet] getName] [expr {double($nearest_distance) / $dbu}]]
  }
}
utl::info FLW 1034 "$rejoined leaves rejoined their trees"

# Placement estimate with the trunk at its rule's RC
# The estimate gives every clock wire the RC of M5 to M7 at minimum spacing,
# while the trunk keeps double spacing on M6 and M7. Its nets are therefore
# taken from a second estimate at TOP_TRUNK_WIRE_RC, and the two are read
# back as one SPEF for each corner. An empty TOP_TRUNK_WIRE_RC leaves the
# plain estimate.
proc top_estimate_parasitics {} {
  if {![info exists ::env(TOP_TRUNK_WIRE_RC)] || [llength $::env(TOP_TRUNK_WIRE_RC)] == 0} {
    estimate_parasitics -placement
    return
  }
  lassign $::env(TOP_TRUNK_WIRE_RC) h_res h_cap v_res v_cap
  set trunk {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { dict set trunk [$net getName] 1 }
  }
  set stem $::env(OBJECTS_DIR)/top_estimate
  set_wire_rc -clock -h_resistance $h_res -h_capacitance $h_cap -v_resistance $v_res -v_capacitance $v_cap
  estimate_parasitics -placement -spef_file ${stem}_trunk.spef
  set_wire_rc -clock -layers {M5 M6 M7}
  estimate_parasitics -placement -spef_file ${stem}_all.spef
  set corners $::env(CORNERS)
  foreach corner $corners {
    set suffix [expr {[llength $corners] > 1 ? "_$corner" : ""}]

    # Sections of the trunk's nets
    set sections {}
    set name ""
    set stream [open ${stem}_trunk$suffix.spef]
    while {[gets $stream line] >= 0} {
      if {[regexp {^\*D_NET (\S+)} $line -> net]} {
        set name [expr {[dict exists $trunk $net] ? $net : ""}]
      }
      if {$name ne ""} { dict append sections $name $line\n }
      if {[string match {[*]END*} $line]} { set name "" }
    }
    close $stream
    if {[dict size $sections] != [dict size $trunk]} {
      utl::error FLW 984 "trunk estimate: [dict size $sections] of [dict size $trunk] trunk nets in ${stem}_trunk$suffix.spef"
    }

    # Every other net from the plain estimate
    set stream [open ${stem}_all$suffix.spef]
    set merged [open ${stem}$suffix.spef w]
    set skip 0
    while {[gets $stream line] >= 0} {
      if {[regexp {^\*D_NET (\S+)} $line -> net] && [dict exists $sections $net]} {
        puts -nonewline $merged [dict get $sections $net]
        set skip 1
      } elseif {!$skip} {
        puts $merged $line
      } elseif {[string match {[*]END*} $line]} {
        set skip 0
      }
    }
    close $stream
    close $merged
    if {[llength $corners] > 1} {
      read_spef -corner $corner ${stem}$suffix.spef
    } else {
      read_spef ${stem}$suffix.spef
    }
    file delete ${stem}_trunk$suffix.spef ${stem}_all$suffix.spef ${stem}$suffix.spef
  }
}

top_estimate_parasitics
report_worst_slack -max -digits 1

# Mean, least and greatest late arrival of the clock at a list of pins, at
# the slow corner, the later of the two loaded
proc top_arrivals {pins} {
  set sum 0.0
  set least 1e9
  set greatest -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      utl::error FLW 1031 "clock arrival [get_full_name $pin]: $arrival, no clock reaches it"
    }
    set sum [expr {$sum + $arrival}]
    set least [expr {min($least, $arrival)}]
    set greatest [expr {max($greatest, $arrival)}]
  }
  return [list [expr {$sum / [llength $pins]}] $least $greatest]
}

proc top_group_pins {group} {
  set pins {}
  foreach name [dict get $::top_group_flops $group] {
    lappend pins [sta::find_pin $name/CLK]
  }
  return $pins
}

# Target arrival of the spine's registers
# The slices' registers see the clock SLICE_INSERTION_PS after their pins, and
# the spine's registers are delayed to the same time, moved by
# TOP_SPINE_TARGET_OFFSET_PS, the difference that the routed block showed
# between the two (backend.mk).
set slice_pins [get_pins u_slice*/core_clk]
lassign [top_arrivals $slice_pins] slice_mean slice_least slice_greatest
set target [expr {$slice_mean + $::env(SLICE_INSERTION_PS) + $::env(TOP_SPINE_TARGET_OFFSET_PS)}]
utl::info FLW 973 [format "slice clock pins at %.1f to %.1f ps, spine registers wanted at %.1f ps" \
  $slice_least $slice_greatest $target]

# Starts straight to their feeds
# The tree builder's wire repair buffers the long net from a group's start to
# its feed. Delay stages go there below, so such a buffer would only add to
# them, and it is taken out.
set detours 0
dict for {group feed} $::top_leaf_feeds {
  set feed_input [[$block findInst $feed] findITerm A]
  set start [dict get $::top_group_starts $group]
  while {1} {
    set net [$feed_input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver getName] eq $start} break
    if {[llength [$net getITerms]] != 2 || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 982 "[$driver getName] between $start and $feed is not a repair buffer"
    }
    set input [[$driver findITerm A] getNet]
    $feed_input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $feed_input connect $input
    incr detours
  }
}
utl::info FLW 976 "$detours repair buffers taken off the groups' paths"

# Delay of each group
# From its start at the source, a group's chain has delay stages, BUFx12f
# side by side, and then reach stages, BUFx16f at equal steps along the
# group's path (cts.tcl), no step longer than stage_reach, up to the feed.
# The delay stages, the start among them, set the balance by their number,
# and their delay is mostly the cells', which scales across corners as the
# slice's tree of strong buffers does. Chains from one source stand in lanes
# half a micron apart.
set delay_master [$db findMaster BUFx12f_ASAP7_75t_L]
set reach_master [$db findMaster BUFx16f_ASAP7_75t_L]
set stage_reach $::top_stage_reach
set delay_pitch [expr {round(2.0 * $dbu)}]
set lane_step [expr {round(0.54 * $dbu)}]
set ::top_delay_count 0

proc top_delay_stage {master input} {
  upvar block block
  set name clk_delay_$::top_delay_count
  incr ::top_delay_count
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setPlacementStatus PLACED
  return $inst
}

proc top_path_length {path} {
  set total 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    incr total [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $total
}

# Centres an instance on the point at a distance along a path, in a lane
proc top_place_on_path {inst path distance lane} {
  upvar lane_step step
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x y
    lassign $to next_x next_y
    set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    if {$distance <= $length} break
    set distance [expr {$distance - $length}]
  }
  set share [expr {$length ? min(1.0, double($distance) / $length) : 0.0}]
  set master [$inst getMaster]
  $inst setLocation \
    [expr {round($x + ($next_x - $x) * $share) + $lane * $step - [$master getWidth] / 2}] \
    [expr {round($y + ($next_y - $y) * $share) + $lane * $step - [$master getHeight] / 2}]
}

# Sets the number of delay stages of a group, adding or taking out the last
# one ahead of the reach stages, and places the chain up to the feed, which
# stays where the tree was built from it. The start is never taken out.
proc top_set_delay {group count} {
  upvar block block delays delays reaches reaches lanes lanes delay_master master delay_pitch pitch
  set path [dict get $::top_group_paths $group]
  set lane [dict get $lanes $group]
  set feed [$block findInst [dict get $::top_leaf_feeds $group]]
  set tail [concat [dict get $reaches $group] [list $feed]]
  set head_input [[lindex $tail 0] findITerm A]
  set chain [dict get $delays $group]
  while {[llength $chain] < $count} {
    set net [$head_input getNet]
    $head_input disconnect
    set inst [uplevel 1 [list top_delay_stage $master $net]]
    $head_input connect [[$inst findITerm Y] getNet]
    lappend chain $inst
  }
  while {[llength $chain] > $count} {
    set last [lindex $chain end]
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    $head_input disconnect
    $head_input connect $input
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    set chain [lrange $chain 0 end-1]
  }
  set index 0
  foreach inst $chain {
    uplevel 1 [list top_place_on_path $inst $path [expr {$index * $pitch}] $lane]
    incr index
  }
  set total [top_path_length $path]
  set index 1
  foreach inst [lrange $tail 0 end-1] {
    uplevel 1 [list top_place_on_path $inst $path [expr {$total * $index / [llength $tail]}] $lane]
    incr index
  }
  dict set delays $group $chain
}

# Delay chains between each start and feed
# Every chain starts with its reach stages and no delay stage but the start.
# Each round then sets the number of delay stages from the missing delay over
# the last measured delay of one stage, and measures again.
set stage_estimate 12.0
set source_lanes {}
set delays {}
set reaches {}
dict for {group feed} $::top_leaf_feeds {
  set source [dict get $::top_group_sources $group]
  set lane [expr {[dict exists $source_lanes $source] ? [dict get $source_lanes $source] : 0}]
  dict set source_lanes $source [expr {$lane + 1}]
  dict set lanes $group [expr {$lane % 2 ? -($lane + 1) / 2 : $lane / 2}]
  set count [expr {int(ceil(double([top_path_length [dict get $::top_group_paths $group]]) / $stage_reach)) - 1}]
  set feed_input [[$block findInst $feed] findITerm A]
  set chain {}
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [$feed_input getNet]
    $feed_input disconnect
    set inst [top_delay_stage $reach_master $net]
    $feed_input connect [[$inst findITerm Y] getNet]
    lappend chain $inst
  }
  dict set reaches $group $chain
  dict set delays $group [list [$block findInst [dict get $::top_group_starts $group]]]
  top_set_delay $group 1
  dict set stage_delay $group $stage_estimate
}
top_estimate_parasitics
dict for {group feed} $::top_leaf_feeds {
  dict set last_mean $group [lindex [top_arrivals [top_group_pins $group]] 0]
}
for {set round 0} {$round < 6} {incr round} {
  set changed {}
  dict for {group feed} $::top_leaf_feeds {
    set missing [expr {$target - [dict get $last_mean $group]}]
    # The first round stops short, since the stage delay is only estimated
    set scale [expr {$round == 0 ? 0.8 : 1.0}]
    set length [llength [dict get $delays $group]]
    set wanted [expr {max(1, $length + int(round($scale * $missing / [dict get $stage_delay $group])))}]
    if {$wanted == $length} continue
    top_set_delay $group $wanted
    dict set changed $group [expr {$wanted - $length}]
  }
  if {![dict size $changed]} break
  top_estimate_parasitics
  dict for {group stages} $changed {
    set mean [lindex [top_arrivals [top_group_pins $group]] 0]
    set gained [expr {($mean - [dict get $last_mean $group]) / $stages}]
    if {$gained > 5.0} {
      dict set stage_delay $group $gained
    }
    dict set last_mean $group $mean
  }
  utl::info FLW 974 "delay chains, round $round: [dict size $changed] chains changed"
}

# Balance report
set report [open $::env(REPORTS_DIR)/4_clock_balance.rpt w]
puts $report [format "%-22s %8s %8s %8s %8s %6s %6s" group registers mean least greatest delay reach]
puts $report [format "%-22s %8d %8.1f %8.1f %8.1f" slice_pins [llength $slice_pins] $slice_mean $slice_least $slice_greatest]
set all_pins {}
dict for {group feed} $::top_leaf_feeds {
  set pins [top_group_pins $group]
  lappend all_pins {*}$pins
  lassign [top_arrivals $pins] mean least greatest
  puts $report [format "%-22s %8d %8.1f %8.1f %8.1f %6d %6d" $group [llength $pins] $mean $least $greatest \
    [llength [dict get $delays $group]] [llength [dict get $reaches $group]]]
}
lassign [top_arrivals $all_pins] mean least greatest
puts $report [format "%-22s %8d %8.1f %8.1f %8.1f" spine [llength $all_pins] $mean $least $greatest]
puts $report [format "target %.1f ps (slice pins plus %s ps of slice insertion, moved by %s ps)" $target \
  $::env(SLICE_INSERTION_PS) $::env(TOP_SPINE_TARGET_OFFSET_PS)]
close $report
puts [exec cat $::env(REPORTS_DIR)/4_clock_balance.rpt]

# Buffers beside ports whose driver or first cell stands far from them, such
# as the scan outputs and the north edge's credit inputs
source $::env(TOP_FLOW_DIR)/port_buffers.tcl

# Delay chains ahead of the reset synchronizers' reset pins
# The routed ECO put them in until tb12, and no top ECO has finished since
# tb09, so every routed base missed shift-mode removal (tb12: -20.9 ps at SS
# on apb_rst_n). Built here, they are placed, legalized and routed with the
# block, and the ECO finds no pin left to delay.
set ::env(TOP_RESET_DELAY_PREFIX) tree_reset
source $::env(TOP_FLOW_DIR)/eco_reset_delay.tcl

# Scan-enable nets of the clock gates and their clones, as trees before routing
source $::env(FLOW_ROOT)/flow/common/gate_se_tree.tcl

# Constraints with the built tree
# SDC_FILE is unset in this stage, so the path comes in TOP_SDC_FILE. The SDC
# reads ::clock_tree_built to take the port budgets from the mean arrival, by
# way of a reference register that it picks near the mean when it is read.
# It is read once the delay chains are set. Read before them, it picked a
# register that ended 8 ps ahead of the final mean at SS and 4.5 ps at FF,
# and every port budget took that over, here and in the constraints that the
# stage writes for global route.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Scan chains in clock order
# The order follows the registers' final arrivals, so it comes after the
# delay chains and ahead of hold repair.
source $::env(FLOW_ROOT)/flow/common/scan_order.tcl

# Repair works on the plain estimate, which the resizer updates itself as it
# edits nets. The trunk lies on both sides of nearly every path, so its RC
# moves little of the slack: on the tree without repair, 962 endpoints lay
# within the hold margin on the plain estimate and 948 with the trunk's RC.
estimate_parasitics -placement
report_worst_slack -min -digits 1

# Setup and hold repair at both corners
# Both are capped. Setup repair on 735 failing endpoints went from -696 to
# -145 ps in its first 420 iterations and then gained about 1 ps a minute.
# Hold repair on 9,716 endpoints, with the chains still in their order by
# location, took TNS from -21.3 to -9.0 ns with its first 2,350 buffers, and
# the next 7,600 gained 0.1 ns (tb02). Its -max_iterations does not bound it,
# so the cap is on buffers, 4% of the instances.
# TOP_POST_CTS_REPAIR = 0 skips both, for a quick pass to the router.
if {$::env(TOP_POST_CTS_REPAIR)} {
  # Slew and capacitance first: the input buffers that port_buffers.tcl moves
  # to their pins drive the long wire that the port drove before, and on
  # tb13's tree hbm0_credit's buffer drove 50.9 fF at 543 ps of slew into the
  # command merge (setup -55.4 ps), which setup repair alone left as it was.
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -max_iterations 400 -verbose
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 4 -verbose} message]} {
    # Reaching the cap is an error of the resizer (RSZ-0060), which here only ends the repair
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    utl::warn FLW 977 "hold repair stopped at its cap of 4% of the instances in buffers"
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
