# Post-clock-tree hook of the top: spine delay chains, constraints with the built tree, scan order, repair

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Constraints with the built tree
# SDC_FILE is unset in this stage, so the path comes in TOP_SDC_FILE. The SDC
# reads ::clock_tree_built to take the port budgets from the mean arrival.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Mean, least and greatest late arrival of the clock at a list of pins
proc top_arrivals {pins} {
  set sum 0.0
  set least 1e9
  set greatest -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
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
# the spine's registers are delayed to the same time.
set slice_pins [get_pins u_slice*/core_clk]
lassign [top_arrivals $slice_pins] slice_mean slice_least slice_greatest
set target [expr {$slice_mean + $::env(SLICE_INSERTION_PS)}]
utl::info FLW 973 [format "slice clock pins at %.1f to %.1f ps, spine registers wanted at %.1f ps" \
  $slice_least $slice_greatest $target]

# Delay stages
set chain_master [$db findMaster BUFx2_ASAP7_75t_L]
set ::top_delay_count 0
proc top_delay_stage {input x y} {
  upvar block block chain_master master dbu dbu
  set name clk_delay_$::top_delay_count
  incr ::top_delay_count
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Clock gates padded to the late ones of their group
# The tree builder balances no gated branch against another, and their
# registers spread by up to 75 ps within a group. Each gate whose registers
# are early by a stage or more gets stages ahead of its clock pin, up to the
# gate at the ninth decile of its group.
set stage_estimate 20.0
set padded 0
dict for {group gates} $::top_group_gates {
  if {![llength $gates]} continue
  set means {}
  foreach gate $gates {
    set pins {}
    foreach name [dict get $::top_gate_flops $gate] {
      lappend pins [sta::find_pin $name/CLK]
    }
    if {[llength $pins]} {
      lappend means [list $gate [lindex [top_arrivals $pins] 0]]
    }
  }
  set sorted [lsort -real -index 1 $means]
  set reference [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}] 1]
  foreach entry $means {
    lassign $entry gate mean
    set stages [expr {int(floor(($reference - $mean) / $stage_estimate + 0.3))}]
    if {$stages <= 0} continue
    set clock_pin [[$block findInst $gate] findITerm CLK]
    lassign [[$block findInst $gate] getLocation] x y
    set net [$clock_pin getNet]
    $clock_pin disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
      set net [top_delay_stage $net [expr {$x - round((1.0 + 0.6 * $stage) * $dbu)}] $y]
    }
    $clock_pin connect $net
    incr padded $stages
  }
}
utl::info FLW 975 "clock gates padded with $padded stages"
estimate_parasitics -placement

# Delay chains between each tap and feed
# Each round sets the chain length from the missing delay over the last
# measured delay of one stage, adding stages next to the feed or taking the
# last ones out, and then measures again.
dict for {group feed} $::top_leaf_feeds {
  dict set stage_delay $group $stage_estimate
  dict set chains $group {}
  dict set last_mean $group [lindex [top_arrivals [top_group_pins $group]] 0]
}
for {set round 0} {$round < 4} {incr round} {
  set changed {}
  dict for {group feed} $::top_leaf_feeds {
    set missing [expr {$target - [dict get $last_mean $group]}]
    set step [dict get $stage_delay $group]
    # The first round stops short, since the stage delay is only estimated
    set scale [expr {$round == 0 ? 0.8 : 1.0}]
    set stages [expr {int(round($scale * $missing / $step))}]
    set chain [dict get $chains $group]
    if {$stages < 0} {
      set stages [expr {max($stages, -[llength $chain])}]
    }
    if {$stages == 0} continue
    set feed_input [[$block findInst $feed] findITerm A]
    lassign [[$block findInst $feed] getLocation] x y
    if {$stages > 0} {
      for {set stage 0} {$stage < $stages} {incr stage} {
        set index [llength $chain]
        set net [$feed_input getNet]
        $feed_input disconnect
        set net [top_delay_stage $net [expr {$x - round((2.0 + 0.6 * ($index % 10)) * $dbu)}] \
          [expr {$y + round(0.27 * (1 + $index / 10) * $dbu)}]]
        $feed_input connect $net
        lappend chain [$block findInst clk_delay_[expr {$::top_delay_count - 1}]]
      }
    } else {
      for {set stage 0} {$stage < -$stages} {incr stage} {
        set last [lindex $chain end]
        set input [[$last findITerm A] getNet]
        set output [[$last findITerm Y] getNet]
        $feed_input disconnect
        $feed_input connect $input
        odb::dbInst_destroy $last
        odb::dbNet_destroy $output
        set chain [lrange $chain 0 end-1]
      }
    }
    dict set chains $group $chain
    dict set changed $group $stages
  }
  if {![dict size $changed]} break
  estimate_parasitics -placement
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
puts $report [format "%-16s %8s %8s %8s %8s %6s" group registers mean least greatest chain]
puts $report [format "%-16s %8d %8.1f %8.1f %8.1f" slice_pins [llength $slice_pins] $slice_mean $slice_least $slice_greatest]
set all_pins {}
dict for {group feed} $::top_leaf_feeds {
  set pins [top_group_pins $group]
  lappend all_pins {*}$pins
  lassign [top_arrivals $pins] mean least greatest
  puts $report [format "%-16s %8d %8.1f %8.1f %8.1f %6d" $group [llength $pins] $mean $least $greatest [llength [dict get $chains $group]]]
}
lassign [top_arrivals $all_pins] mean least greatest
puts $report [format "%-16s %8d %8.1f %8.1f %8.1f" spine [llength $all_pins] $mean $least $greatest]
puts $report [format "target %.1f ps (slice pins plus %s ps of slice insertion)" $target $::env(SLICE_INSERTION_PS)]
close $report
puts [exec cat $::env(REPORTS_DIR)/4_clock_balance.rpt]
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Scan chains in clock order
# The order follows the registers' final arrivals, so it comes after the
# padding and the delay chains, and ahead of hold repair.
source $::env(FLOW_ROOT)/flow/common/scan_order.tcl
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
