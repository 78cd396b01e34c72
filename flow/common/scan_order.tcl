# Scan chains reordered by clock net, for the post-tree hook
#
# Chains stitched by location at global placement step from one leaf net of
# the tree to another every few flops, and each such step is a hold path
# across the skew between two branches (6,352 of 7,891 scan inputs short of
# the hold margin on the first tree of the slice). Each chain keeps its flops
# and its ends. Inside it the flops now follow one another net by net, the
# latest-clocked net first, so that a step between nets goes from a later
# clock to an earlier one, and a step inside a net has no skew.

set block [ord::get_db_block]
set report_path $::env(SCAN_CHAIN_REPORT)

# Chains as stitched
set chains {}
set source [open $report_path]
while {[gets $source line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> index scan_in scan_out count]} {
    lappend chains [list $index $scan_in $scan_out $count]
    set members($index) {}
  } elseif {[regexp {^  (\S+) (true|inverted)$} $line -> name polarity]} {
    lappend members($index) $name
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 940 "scan order: unparsed line in $report_path: $line"
  }
}
close $source
if {![llength $chains]} {
  utl::error FLW 941 "scan order: no chain in $report_path"
}

proc scan_order_first_stage {name} {
  string match *first_stage* $name
}

# A buffer or inverter left without loads once its scan input has moved
proc scan_order_sweep {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::scan_order_swept
    set net $input
  }
}

set ::scan_order_swept 0
set steps_between_nets 0
set output [open $report_path w]
foreach chain $chains {
  lassign $chain index scan_in scan_out count
  set names $members($index)
  if {[llength $names] != $count} {
    utl::error FLW 942 "scan order: chain $index lists [llength $names] flops, not $count"
  }

  # Flops by clock net, with the net's latest arrival
  array unset group
  array unset arrival
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 943 "scan order: no instance $name"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      utl::error FLW 944 "scan order: $name has no clock"
    }
    set key [$clock_net getName]
    set time [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]
    lappend group($key) $inst
    if {![info exists arrival($key)] || $time > $arrival($key)} {
      set arrival($key) $time
    }
  }
  set keys [lsort -command {apply {{a b} {
    upvar 1 arrival arrival
    expr {$arrival($a) < $arrival($b) ? 1 : ($arrival($a) > $arrival($b) ? -1 : [string compare $a $b])}
  }}} [array names group]]

  # Nearest neighbour inside each net, from where the last net ended
  set first [$block findInst [lindex $names 0]]
  lassign [$first getLocation] x y
  set order {}
  foreach key $keys {
    set left $group($key)
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set position 0
      foreach inst $left {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      lassign [$inst getLocation] x y
    }
  }
  incr steps_between_nets [expr {[llength $keys] - 1}]

  # A synchronizer's first stage never ends a chain
  if {[scan_order_first_stage [[lindex $order end] getName]]} {
    set other [llength $order]
    while {[incr other -1] >= 0 && [scan_order_first_stage [[lindex $order $other] getName]]} {}
    if {$other < 0} {
      utl::error FLW 945 "scan order: chain $index holds only synchronizer first stages"
    }
    set last [lindex $order end]
    lset order end [lindex $order $other]
    lset order $other $last
  }

  # Stitch again between the chain's own ends
  set head [[$first findITerm SI] getNet]
  set driver [$block findInst scan_out_driver_$index]
  if {$head eq "NULL" || $driver eq "NULL"} {
    utl::error FLW 946 "scan order: chain $index has lost its scan input or its scan_out driver"
  }
  set old_nets {}
  set previous $head
  puts $output "chain $index $scan_in $scan_out $count"
  set inverted 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    if {$old_net ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      lappend old_nets $old_net
    }
    set scan_output [$inst findITerm QN]
    set previous [$scan_output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $scan_output connect $previous
    }
    puts $output "  [$inst getName] [expr {$inverted ? "inverted" : "true"}]"
    set inverted [expr {!$inverted}]
  }
  set driver_input [$driver findITerm A]
  set old_net [$driver_input getNet]
  if {$old_net ne $previous} {
    $driver_input disconnect
    $driver_input connect $previous
    lappend old_nets $old_net
    $driver setLocation {*}[[lindex $order end] getLocation]
    $driver setPlacementStatus PLACED
  }
  foreach name [lsort -unique [lmap net $old_nets {expr {$net eq "NULL" ? "" : [$net getName]}}]] {
    if {$name ne ""} {
      scan_order_sweep [$block findNet $name]
    }
  }
}
close $output
utl::info FLW 947 "scan order: [llength $chains] chains by clock net, $steps_between_nets steps between nets, $::scan_order_swept idle buffers removed"
