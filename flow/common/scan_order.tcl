# Scan chains reordered by clock net, for the post-tree hook of either level
#
# Chains stitched by location at global placement step from one leaf net of
# the tree to another every few flops, and each such step is a hold path
# across the skew between two branches (6,352 of 7,891 scan inputs short of
# the hold margin on the first tree of the slice). Each chain keeps its flops
# and its ends. Inside it the flops now follow one another net by net, so that
# a step inside a net has no skew.
#
# The nets follow one another by a walk that weighs distance against clock
# lateness: from where the last net ended, the next net is the one whose
# nearest flop lies closest, where a net clocked later than the last one
# counts SCAN_ORDER_UM_PER_PS um more for each ps of lateness beyond
# SCAN_ORDER_FREE_LATENESS_PS. A step to a later clock is a hold path across
# that lateness; a step to an earlier one has only setup, which shift at
# 100 MHz has in plenty. Nets taken latest first with no regard to place
# (be06) left 103 steps over 50 um, up to 125 um, each a long wire on a weak
# scan flop's output, and one of them broke the slew limit after detailed
# routing (334 ps at SS against 320).
# The top's report also lists its apb_clk flops, the lockup latch and the
# slice segments of a chain. These stay where they are, and only each run of
# core_clk flops between two of them is reordered.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Arrivals come in the user time unit, which the walk takes as ps
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-3} {
  utl::error FLW 949 "scan order: the time unit is [sta::unit_scale time] s, not 1 ps"
}
foreach name {SCAN_ORDER_UM_PER_PS SCAN_ORDER_FREE_LATENESS_PS} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    utl::error FLW 949 "scan order: $name is not set to a number"
  }
}
set scan_order_length 0
set scan_order_long_steps 0
set report_path $::env(SCAN_CHAIN_REPORT)
set order_path $::env(SCAN_ORDER_REPORT)

# Both hooks source this file in their own scope, so its arrays have names
# that neither hook uses
unset -nocomplain chain_header chain_footer chain_length chain_entries

# Chains as stitched
# An entry is {kind name pin text}: kind "move" for a flop that may be
# reordered, or "flop", "lockup" or "slice" for a fixed point. The pin is the
# input that the element before it drives, and the text is a flop's tag or a
# slice segment's whole line.
set chains {}
set index ""
set source [open $report_path]
while {[gets $source line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+)(?: (\d+))?$} $line -> index scan_in scan_out count]} {
    lappend chains $index
    set chain_header($index) $line
    set chain_footer($index) ""
    set chain_length($index) $count
    set chain_entries($index) {}
  } elseif {$index eq ""} {
    utl::error FLW 940 "scan order: line before the first chain in $report_path: $line"
  } elseif {[regexp {^  (\S+) (true|inverted|core_clk)$} $line -> name tag]} {
    lappend chain_entries($index) [list move $name SI $tag]
  } elseif {[regexp {^  (\S+) apb_clk$} $line -> name]} {
    lappend chain_entries($index) [list flop $name SI apb_clk]
  } elseif {[regexp {^  (\S+) lockup$} $line -> name]} {
    lappend chain_entries($index) [list lockup $name D lockup]
  } elseif {[regexp {^  (\S+) (scan_in\[\d+\]) to scan_out\[\d+\]$} $line -> name pin]} {
    lappend chain_entries($index) [list slice $name $pin $line]
  } elseif {[regexp {^  (\d+) spine flops$} $line -> count] && $chain_footer($index) eq ""} {
    set chain_footer($index) $line
    set chain_length($index) $count
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 940 "scan order: unparsed line in $report_path: $line"
  }
}
close $source
if {![llength $chains]} {
  utl::error FLW 941 "scan order: no chain in $report_path"
}

# Element that drives an input, through buffers and inverters: an instance
# name, or port:NAME
proc scan_order_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return port:[$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The report must describe the netlist: every flop of a run is fed by the one
# listed before it. A report written for another placement, or one that this
# step has already reordered, would be stitched into rings.
foreach index $chains {
  set previous ""
  foreach entry $chain_entries($index) {
    lassign $entry kind name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 943 "scan order: no instance $name"
    }
    if {$kind in {move flop}} {
      set source [scan_order_source [$inst findITerm SI]]
      if {$previous eq "" ? ![string match port:* $source] : $source ne $previous} {
        utl::error FLW 948 "scan order: $report_path does not match the netlist: $name is fed by '$source', not by [expr {$previous eq "" ? "a port" : $previous}]"
      }
    }
    set previous $name
  }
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
set run_count 0
set steps_between_nets 0
set steps_as_stitched 0
set lines {}
foreach index $chains {
  set flops [llength [lsearch -all -regexp -index 0 $chain_entries($index) {^(move|flop)$}]]
  if {$chain_length($index) eq ""} {
    utl::error FLW 942 "scan order: chain $index has no flop count"
  }
  if {$flops != $chain_length($index)} {
    utl::error FLW 942 "scan order: chain $index lists $flops flops, not $chain_length($index)"
  }

  # Runs of movable flops, each with the index of its first and last entry
  set runs {}
  set start -1
  set position 0
  foreach entry [concat $chain_entries($index) {{end}}] {
    if {[lindex $entry 0] eq "move"} {
      if {$start < 0} {
        set start $position
      }
    } elseif {$start >= 0} {
      lappend runs [list $start [expr {$position - 1}]]
      set start -1
    }
    incr position
  }

  set old_nets {}
  foreach run $runs {
    lassign $run start end
    set names [lmap entry [lrange $chain_entries($index) $start $end] {lindex $entry 1}]

    # Flops by clock net, with the net's latest arrival
    unset -nocomplain net_flops net_arrival
    set last_key ""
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
      lappend net_flops($key) $inst
      if {![info exists net_arrival($key)] || $time > $net_arrival($key)} {
        set net_arrival($key) $time
      }
      if {$last_key ne "" && $key ne $last_key} {
        incr steps_as_stitched
      }
      set last_key $key
    }
    # Walk over the nets from the run's first flop
    set per_ps $::env(SCAN_ORDER_UM_PER_PS)
    set free_ps $::env(SCAN_ORDER_FREE_LATENESS_PS)
    set first [$block findInst [lindex $names 0]]
    lassign [$first getLocation] x y
    set current_arrival ""
    set pending [lsort [array names net_flops]]
    set keys {}
    set order {}
    while {[llength $pending]} {
      set best_key ""
      set best_cost 0
      foreach key $pending {
        set nearest -1
        foreach inst $net_flops($key) {
          lassign [$inst getLocation] inst_x inst_y
          set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
          if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
          }
        }
        set cost [expr {$nearest / double($dbu)}]
        if {$current_arrival ne ""} {
          set lateness [expr {$net_arrival($key) - $current_arrival - $free_ps}]
          if {$lateness > 0} {
            set cost [expr {$cost + $per_ps * $lateness}]
          }
        }
        if {$best_key eq "" || $cost < $best_cost} {
          set best_key $key
          set best_cost $cost
        }
      }
      set pending [lsearch -all -inline -exact -not $pending $best_key]
      lappend keys $best_key
      set current_arrival $net_arrival($best_key)

      # Nearest neighbour inside the net, from where the last net ended
      set left $net_flops($best_key)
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
        incr scan_order_length $best_distance
        if {$best_distance > 50 * $dbu} {
          incr scan_order_long_steps
        }
      }
    }
    incr steps_between_nets [expr {[llength $keys] - 1}]
    incr run_count

    # A synchronizer's first stage never ends a run, so never a chain
    if {[scan_order_first_stage [[lindex $order end] getName]]} {
      set other [llength $order]
      while {[incr other -1] >= 0 && [scan_order_first_stage [[lindex $order $other] getName]]} {}
      if {$other < 0} {
        utl::error FLW 945 "scan order: a run of chain $index holds only synchronizer first stages"
      }
      set last [lindex $order end]
      lset order end [lindex $order $other]
      lset order $other $last
    }

    # The input that the run drives: the chain's scan_out driver, the next
    # fixed point, or the inverter that an odd chain has ahead of its slice
    set next [lindex $chain_entries($index) [expr {$end + 1}]]
    if {![llength $next]} {
      set tail [$block findInst scan_out_driver_$index]
      set pin A
    } else {
      lassign $next kind name pin
      set tail [$block findInst $name]
      if {$kind eq "slice" && [$block findInst scan_invert_$index] ne "NULL"} {
        set tail [$block findInst scan_invert_$index]
        set pin A
      }
    }
    set head [[$first findITerm SI] getNet]
    if {$head eq "NULL" || $tail eq "NULL"} {
      utl::error FLW 946 "scan order: chain $index has lost its scan input or the input after a run"
    }

    # Stitch again between the run's own ends
    set previous $head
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
    }
    set tail_input [$tail findITerm $pin]
    set old_net [$tail_input getNet]
    if {$old_net ne $previous} {
      $tail_input disconnect
      $tail_input connect $previous
      lappend old_nets $old_net
      if {[regexp {^scan_(out_driver|invert)_} [$tail getName]]} {
        $tail setLocation {*}[[lindex $order end] getLocation]
        $tail setPlacementStatus PLACED
      }
    }
    set position $start
    foreach inst $order {
      lset chain_entries($index) $position 1 [$inst getName]
      incr position
    }
  }
  foreach name [lsort -unique [lmap net $old_nets {expr {$net eq "NULL" ? "" : [$net getName]}}]] {
    if {$name ne ""} {
      scan_order_sweep [$block findNet $name]
    }
  }

  # Report in the format read
  lappend lines $chain_header($index)
  set inverted 0
  foreach entry $chain_entries($index) {
    lassign $entry kind name pin tag
    if {$kind eq "slice"} {
      lappend lines $tag
      continue
    }
    if {$tag in {true inverted}} {
      set tag [expr {$inverted ? "inverted" : "true"}]
    }
    lappend lines "  $name $tag"
    set inverted [expr {!$inverted}]
  }
  if {$chain_footer($index) ne ""} {
    lappend lines $chain_footer($index)
  }
}

# The stitch's own report stays as written, so that the step can run again
set output [open $order_path w]
puts $output [join $lines \n]
close $output
utl::info FLW 947 "scan order: [llength $chains] chains in $run_count runs by clock net, $steps_between_nets steps between nets ($steps_as_stitched as stitched), $::scan_order_swept idle buffers removed, [format %.0f [expr {$scan_order_length / double($dbu)}]] um from flop to flop, $scan_order_long_steps steps over 50 um"
