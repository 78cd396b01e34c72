# Post-clock-tree hook of the slice

set block [ord::get_db_block]

# Leaf nets of the ungated tree
# Walk down from the clock port through the tree's buffers and inverters. A
# net that clocks a flip-flop directly is a leaf, and clock gates end the walk,
# since a gated net would stop the SRAM clock.
proc slice_leaf_nets {net} {
  set leaves {}
  set below {}
  set clocks_flop 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(BUF|INV|CKINV)} $name]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend below [$output getNet]
        }
      }
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
      set clocks_flop 1
    }
  }
  if {$clocks_flop} {
    lappend leaves $net
  }
  foreach next $below {
    lappend leaves {*}[slice_leaf_nets $next]
  }
  return $leaves
}

# Driver location of a net, in database units
proc slice_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  utl::error FLW 954 "clock net [$net getName] has no driver"
}

# SRAM clock pins onto the register tree
# Each SRAM clock pin gets a buffer of its own beside it, fed from the input
# of the nearest leaf buffer of the free tree, so the SRAM is clocked at the
# same level as the registers of that leaf. Hung on a leaf net directly, the
# far SRAMs loaded one leaf buffer with up to 80 um of wire and were clocked
# 230 ps after the registers.
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach record $::slice_sram_clocks {
  lassign $record inst_name pin_name net_name
  set root [$block findNet $net_name]
  set leaves [slice_leaf_nets $root]
  if {![llength $leaves]} {
    utl::error FLW 955 "no leaf of $net_name clocks a flip-flop"
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [slice_driver_xy $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_buffer ""
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_buffer [$driver getInst]
    }
  }
  if {$leaf_buffer eq "" || ![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
    utl::error FLW 957 "leaf net [$best getName] is not driven by a buffer"
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {[$box xMin] - round(3.0 * $dbu)}] [expr {$pin_y - round(0.5 * $dbu)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 956 "$inst_name/$pin_name by clkbuf_sram_$index on [$feed getName], the input of [$leaf_buffer getName] [format %.1f [expr {$best_distance / double($dbu)}]] um away"
  incr index
}
global_connect

# Scan-enable nets of the clock gates and their clones, as trees before routing
source $::env(FLOW_ROOT)/flow/common/gate_se_tree.tcl

# Constraints with the built tree
# SDC_FILE is unset in this stage, so the path comes in SLICE_SDC. The SDC
# reads ::clock_tree_built to take the port budgets from the mean arrival.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# Scan enable at the functional clock
# Sign-off holds scan_en by case analysis in each mode, and shift runs at
# 100 MHz, so its setup paths at 800 MHz exist in no mode. They are taken out
# of setup repair here, in the flow's copy of the constraints only, and keep
# their hold checks, which shift needs.
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement

# Scan chains in clock order
source $::env(FLOW_ROOT)/flow/common/scan_order.tcl
estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup and hold repair at both corners
# SLICE_POST_CTS_REPAIR = 0 skips both, for a quick pass to GDS: setup repair
# took eight minutes here, and hold repair on 8,556 endpoints about one
# endpoint a second.
if {$::env(SLICE_POST_CTS_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -max_iterations $::env(SLICE_SETUP_ITERATIONS) -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
