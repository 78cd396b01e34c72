# Scan chains of the top, stitched by location in the global-placement hook. Chain k runs
# from scan_in[k] through the spine flops nearest slice k and then through the slice's own
# four chains to scan_out[k]. Chain 0 starts with the apb_clk flops, behind a lockup latch.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} { utl::error FLW 961 "no net $::env(SCAN_ENABLE_PORT)" }

# Test enable of every clock gate
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
  }
  incr gates
}

# Clock port of a register, traced back through clock gates and buffers
proc top_scan_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Slices by number, and the middle of the spine between their rows
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dct_slice" && [regexp {^u_slice([0-7])$} [$inst getName] -> number]} {
    dict set slices $number $inst
  }
}
if {[dict size $slices] != 8} { utl::error FLW 962 "found [dict size $slices] slices, expected 8" }
set spine_middle 0.0
dict for {number inst} $slices {
  set box [$inst getBBox]
  set spine_middle [expr {$spine_middle + ([$box yMin] + [$box yMax]) / 16.0 / $dbu}]
}

# Scan flops by clock, the core ones grouped by the nearest slice on their side of the spine
set apb_flops {}
dict for {number inst} $slices { dict set regions $number {} }
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set clock [top_scan_clock [$inst findITerm CLK]]
  if {$clock eq "apb_clk"} {
    lappend apb_flops [list $inst $x $y]
  } elseif {$clock eq "core_clk"} {
    set best ""
    dict for {number slice} $slices {
      if {($number % 2 == 1) != ($y > $spine_middle)} continue
      set box [$slice getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $number
        set best_distance $distance
      }
    }
    dict lappend regions $best [list $inst $x $y]
  } else {
    utl::error FLW 963 "scan flop [$inst getName] has no clock from a port"
  }
}

# Order of a group: columns of 5 um from west to east, down one and up the next
proc top_scan_order {flops} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int([lindex $flop 1] / 5.0)}] $flop
  }
  set order {}
  set down 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -real -index 2 [dict get $columns $column]]
    if {$down} { set members [lreverse $members] }
    set down [expr {!$down}]
    lappend order {*}[lmap flop $members {lindex $flop 0}]
  }
  # A segment never ends on a synchronizer's first stage: its output would then
  # reach the lockup latch, an inverter or a slice, not only its second stage
  # (sign-off's crossings check failed on chain 0's lockup latch, tb03)
  if {[llength $order] && [string match *first_stage* [[lindex $order end] getName]]} {
    set other [expr {[llength $order] - 1}]
    while {[incr other -1] >= 0 && [string match *first_stage* [[lindex $order $other] getName]]} {}
    if {$other < 0} { utl::error FLW 967 "scan: a segment holds only synchronizer first stages" }
    set moved [lindex $order $other]
    set order [lreplace $order $other $other]
    lappend order $moved
  }
  return $order
}

# Wiring helpers: the net on a pin, made if it has none, and a fresh driver net for a load
proc top_scan_output {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}
proc top_drop_stale_net {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  if {[llength [$net getBTerms]]} return
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      odb::dbInst_destroy $inst
    } elseif {![string match TIE* $master]} {
      utl::error FLW 966 "scan: [$net getName] is driven by [$inst getName] ($master), not a buffer or a tie cell"
    }
  }
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
proc top_scan_drive {load net} {
  $load disconnect
  $load connect $net
}
proc top_scan_cell {block master name input location} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $output
}

set report [open $::env(SCAN_CHAIN_REPORT) w]
for {set chain 0} {$chain < 8} {incr chain} {
  set slice [dict get $slices $chain]

  # scan_in[k], from the port's own net
  set port [$block findBTerm scan_in\[$chain\]]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_net_$chain]
    $port connect $previous
  }
  set inverted 0
  set count 0
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\]"

  # The apb_clk flops, then a latch that is open while apb_clk is low, so that the core_clk
  # flop behind it samples the last apb_clk flop's value from before its edge
  if {$chain == 0 && [llength $apb_flops]} {
    foreach inst [top_scan_order $apb_flops] {
      top_scan_drive [$inst findITerm SI] $previous
      set previous [top_scan_output $block [$inst findITerm QN] [$inst getName]_scan]
      set inverted [expr {!$inverted}]
      incr count
      puts $report "  [$inst getName] apb_clk"
      set last $inst
    }
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_0]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set previous [odb::dbNet_create $block scan_lockup_0_net]
    [$latch findITerm Q] connect $previous
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED
    puts $report "  scan_lockup_0 lockup"
  }

  # Spine flops nearest the slice
  foreach inst [top_scan_order [dict get $regions $chain]] {
    top_scan_drive [$inst findITerm SI] $previous
    set previous [top_scan_output $block [$inst findITerm QN] [$inst getName]_scan]
    set inverted [expr {!$inverted}]
    incr count
    puts $report "  [$inst getName] core_clk"
    set last $inst
  }

  # The slice's four chains in turn. Each repeats its input, so only the spine flops invert.
  if {$inverted} {
    set previous [top_scan_cell $block $::env(SCAN_OUT_INVERTER) scan_invert_$chain $previous [$last getLocation]]
    set inverted 0
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    top_scan_drive [$slice findITerm scan_in\[$lane\]] $previous
    set previous [top_scan_output $block [$slice findITerm scan_out\[$lane\]] [$slice getName]_scan_out_$lane]
    puts $report "  [$slice getName] scan_in\[$lane\] to scan_out\[$lane\]"
  }

  # scan_out[k], which the RTL ties low through a buffer. The port's old net
  # and its buffer go (the tie cell goes below): left behind, the net kept the
  # port's name, and the netlist written from the database gave the port two
  # drivers (tb03; eco_ports.tcl removes them from that database).
  set port [$block findBTerm scan_out\[$chain\]]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    top_drop_stale_net $old_net
  }
  set out_net [odb::dbNet_create $block scan_out_net_$chain]
  $port connect $out_net
  set driver [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] scan_out_driver_$chain]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out_net
  set box [$slice getBBox]
  $driver setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {int($spine_middle * $dbu)}]
  $driver setPlacementStatus PLACED
  puts $report "  $count spine flops"
}
close $report

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 964 "scan: 8 chains through [dict size $slices] slices, [llength $apb_flops] apb_clk flops behind a lockup latch, $gates clock gates on $::env(SCAN_ENABLE_PORT)"
