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
# Each SRAM clock pin joins the leaf net whose driver is nearest to it, so the
# SRAM sees the same insertion delay as the registers around its pins.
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
  $iterm connect $best
  utl::info FLW 956 "$inst_name/$pin_name on [$best getName], driver [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um away"
}

# Constraints with the built tree
# SDC_FILE is unset in this stage, so the path comes in SLICE_SDC. The SDC
# reads ::clock_tree_built to take the port budgets from the mean arrival.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_min_period
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
