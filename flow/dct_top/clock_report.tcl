# Clock arrival of the top at the one corner that CORNERS names: slice clock pins, groups, port registers, slew
# CLOCK_REPORT_ODB: the database; CLOCK_REPORT_SPEF: its parasitics, else placement estimates

source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname [file tail $::env(CLOCK_REPORT_ODB)]]
load_design $stage.odb $stage.sdc
set_wire_rc -clock -layers {M5 M6 M7}
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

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

if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
  set parasitics [file tail $::env(CLOCK_REPORT_SPEF)]
} else {
  top_estimate_parasitics
  set parasitics "placement estimates"
  if {[info exists ::env(TOP_TRUNK_WIRE_RC)] && [llength $::env(TOP_TRUNK_WIRE_RC)]} {
    append parasitics ", trunk wires at " [join $::env(TOP_TRUNK_WIRE_RC) /] " (h and v kohm/um and fF/um)"
  }
}
set corner $::env(CORNERS)
set insertion [expr {$corner eq "fast" ? $::env(SLICE_INSERTION_FAST_PS) : $::env(SLICE_INSERTION_PS)}]
set window 25.0
set slew_limit 50.0
set block [ord::get_db_block]

# Group of a clock net: the name of the clk_feed_ buffer above it
# The walk goes up through buffers, inverters and clock gates; the trunk and
# the slice pins have no group.
set net_groups {}
proc clock_group {net} {
  global net_groups
  if {[dict exists $net_groups [$net getName]]} { return [dict get $net_groups [$net getName]] }
  set group none
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^clk_feed_(.*)$} [$inst getName] -> name]} {
      set group $name
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set above [[$inst findITerm $pin] getNet]
      if {$above ne "NULL"} { set group [clock_group $above] }
    }
  }
  dict set net_groups [$net getName] $group
  return $group
}

# Clock pins of core_clk registers by group, the slices apart
set slice_arrivals {}
set slice_slews {}
set arrivals {}
set register_slews {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "dct_slice"} {
    lappend slice_arrivals $arrival
    lappend slice_slews [get_property $pin slew_max]
    continue
  }
  set group [clock_group [sta::sta_to_db_net [get_nets -of_objects $pin]]]
  dict lappend arrivals $group $arrival
  lappend register_slews [get_property $pin slew_max]
}
if {[llength $slice_arrivals] != 8 || ![dict size $arrivals]} {
  error "clock_report: found [llength $slice_arrivals] slice clock pins and [dict size $arrivals] groups of registers"
}

# Slew at every other pin of the tree, from the corner pin down to the leaves
set tree_slews {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
  set below {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} continue
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      lappend tree_slews [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend below [$output getNet] }
      }
    }
  }
  set nets $below
}

# Slew at the trunk's loads: its inverters, the slice clock pins and the group sources
set trunk_slews {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend trunk_slews [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    }
  }
}

proc clock_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Count of values further than the window from a centre
proc clock_outside {values centre window} {
  set count 0
  foreach value $values {
    if {abs($value - $centre) > $window} { incr count }
  }
  return $count
}

set slice_mean [clock_mean $slice_arrivals]
set wanted [expr {$slice_mean + $insertion}]
set top {}
set ports {}
dict for {group values} $arrivals {
  lappend top {*}$values
  if {[string match port_* $group]} { lappend ports {*}$values }
}
set top_mean [clock_mean $top]
set sorted [lsort -real $top]
set count [llength $sorted]

set report $::env(REPORTS_DIR)/clock_${stage}_$corner.rpt
set stream [open $report w]
puts $stream "core_clk at the $corner corner, [file tail $::env(CLOCK_REPORT_ODB)], slice insertion $insertion ps"
puts $stream "parasitics: $parasitics"
puts $stream [format "slice clock pins       %5d  %7.1f to %7.1f ps, mean %7.1f, slew up to %.1f ps" 8 \
  [tcl::mathfunc::min {*}$slice_arrivals] [tcl::mathfunc::max {*}$slice_arrivals] $slice_mean \
  [tcl::mathfunc::max {*}$slice_slews]]
if {[sta::find_pin clk_trunk_0/A] ne "NULL"} {
  set pair [get_property [sta::find_pin clk_trunk_0/A] arrival_max_rise]
  puts $stream [format "root pair and port, corner pin to clk_trunk_0: %.1f ps; trunk to the slice pins: %.1f to %.1f ps" \
    $pair [expr {[tcl::mathfunc::min {*}$slice_arrivals] - $pair}] [expr {[tcl::mathfunc::max {*}$slice_arrivals] - $pair}]]
}
if {[llength $trunk_slews]} {
  puts $stream [format "slew at the trunk's %d loads: greatest %.1f ps" [llength $trunk_slews] [tcl::mathfunc::max {*}$trunk_slews]]
}
puts $stream [format "slice registers, mean of pins plus insertion: %.1f ps" $wanted]
puts $stream [format "%-14s %9s %8s %8s %8s %8s" group registers mean least greatest outside]
foreach group [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $group]
  puts $stream [format "%-14s %9d %8.1f %8.1f %8.1f %8d" $group [llength $values] [clock_mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [clock_outside $values $wanted $window]]
}
puts $stream [format "top registers  %9d %8.1f %8.1f %8.1f %8d" $count $top_mean [lindex $sorted 0] [lindex $sorted end] \
  [clock_outside $top $wanted $window]]
puts $stream [format "top registers, 1st to 99th percentile: %.1f to %.1f ps" \
  [lindex $sorted [expr {int(0.01 * $count)}]] [lindex $sorted [expr {int(0.99 * $count)}]]]
puts $stream [format "outside: registers more than %.0f ps from the slice registers' mean" $window]
if {[llength $ports]} {
  set port_far 0.0
  foreach value $ports {
    set port_far [expr {max($port_far, abs($value - $top_mean))}]
  }
  puts $stream [format "port registers %9d, furthest %.1f ps from the top registers' mean" [llength $ports] $port_far]
}
puts $stream [format "clock pin slew of the top registers: greatest %.1f ps, %d over %.0f ps" \
  [tcl::mathfunc::max {*}$register_slews] [clock_outside $register_slews 0.0 $slew_limit] $slew_limit]
puts $stream [format "slew at the tree's cells: greatest %.1f ps, %d of %d pins over %.0f ps" \
  [tcl::mathfunc::max {*}$tree_slews] [clock_outside $tree_slews 0.0 $slew_limit] [llength $tree_slews] $slew_limit]
set slice_least [expr {[tcl::mathfunc::min {*}$slice_arrivals] + $insertion}]
set slice_greatest [expr {[tcl::mathfunc::max {*}$slice_arrivals] + $insertion}]
set block_least [expr {min([lindex $sorted 0], $slice_least)}]
set block_greatest [expr {max([lindex $sorted end], $slice_greatest)}]
puts $stream [format "insertion, slice registers at pin plus %s ps: %.1f ps" $insertion $block_greatest]
puts $stream [format "skew across top registers and slice registers: %.1f ps" [expr {$block_greatest - $block_least}]]
close $stream
report_clock_latency -digits 1 >> $report
puts [exec cat $report]
