# Scan chains of the top, stitched by location in the global-placement hook. The RTL wires
# chain k from scan_in[k] through slice k's own four chains, and this step continues it from
# the slice's scan_out[3] through a group of spine flops to scan_out[k]. Chain 0 takes the
# apb_clk flops first, behind a lockup latch.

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

# Source of a net, traced back through buffers: a port, an instance pin, or nothing
proc top_scan_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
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

# The slices' chains must be wired as the RTL has them: scan_in[k] into slice k's chain 0,
# and each of its chains into the next. The stitch never rewires these pins.
dict for {number slice} $slices {
  for {set lane 0} {$lane < 4} {incr lane} {
    set expected [expr {$lane == 0 ? "scan_in\[$number\]" : "u_slice$number/scan_out\[[expr {$lane - 1}]\]"}]
    set found [top_scan_source [[$slice findITerm scan_in\[$lane\]] getNet]]
    if {$found ne $expected} {
      utl::error FLW 968 "scan: u_slice$number/scan_in\[$lane\] is driven by '$found', not by $expected as in the RTL"
    }
  }
}

# Scan flops by clock, the core ones by side of the spine
set apb_flops {}
set sides {lower {} upper {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set clock [top_scan_clock [$inst findITerm CLK]]
  if {$clock eq "apb_clk"} {
    lappend apb_flops [list $inst $x $y]
  } elseif {$clock eq "core_clk"} {
    dict lappend sides [expr {$y > $spine_middle ? "upper" : "lower"}] [list $inst $x $y]
  } else {
    utl::error FLW 963 "scan flop [$inst getName] has no clock from a port"
  }
}

# Spine flops for each chain. The slices are alike, so equal spine parts balance the chains.
# Chain k takes flops on slice k's side of the spine, and the flops of each side are shared
# out from west to east over its four slices in that order. Where one side holds more than its
# chains need, its flops nearest the spine's middle go to the other side.
set flop_total [expr {[llength $apb_flops] + [llength [dict get $sides lower]] + [llength [dict get $sides upper]]}]
set quota {}
for {set chain 0} {$chain < 8} {incr chain} {
  set share [expr {($flop_total * ($chain + 1)) / 8 - ($flop_total * $chain) / 8}]
  if {$chain == 0} { set share [expr {max(0, $share - [llength $apb_flops])}] }
  dict set quota $chain $share
}
set lower_need [expr {[dict get $quota 0] + [dict get $quota 2] + [dict get $quota 4] + [dict get $quota 6]}]
set lower_flops [lsort -real -index 2 [dict get $sides lower]]
set upper_flops [lsort -real -index 2 [dict get $sides upper]]
while {[llength $lower_flops] > $lower_need} {
  set upper_flops [linsert $upper_flops 0 [lindex $lower_flops end]]
  set lower_flops [lrange $lower_flops 0 end-1]
}
while {[llength $lower_flops] < $lower_need && [llength $upper_flops]} {
  lappend lower_flops [lindex $upper_flops 0]
  set upper_flops [lrange $upper_flops 1 end]
}
foreach {side flops first_chain} [list lower $lower_flops 0 upper $upper_flops 1] {
  set flops [lsort -real -index 1 $flops]
  set start 0
  for {set chain $first_chain} {$chain < 8} {incr chain 2} {
    set end [expr {$chain >= 6 ? [llength $flops] : $start + [dict get $quota $chain]}]
    dict set regions $chain [lrange $flops $start [expr {$end - 1}]]
    set start $end
  }
}

# Order of a group: columns of 5 um, down one and up the next, from west to east or back
proc top_scan_order {flops {direction east}} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int([lindex $flop 1] / 5.0)}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} { set keys [lreverse $keys] }
  set order {}
  set down 1
  foreach column $keys {
    set members [lsort -real -index 2 [dict get $columns $column]]
    if {$down} { set members [lreverse $members] }
    set down [expr {!$down}]
    lappend order {*}[lmap flop $members {lindex $flop 0}]
  }
  # A segment never ends on a synchronizer's first stage: its output would then
  # reach the lockup latch, an inverter or a port driver, not only its second stage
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

set report [open $::env(SCAN_CHAIN_REPORT) w]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set slice [dict get $slices $chain]
  set inverted 0
  set count 0
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\]"
  for {set lane 0} {$lane < 4} {incr lane} {
    puts $report "  [$slice getName] scan_in\[$lane\] to scan_out\[$lane\]"
  }

  # The segment starts from the slice's last chain, which the RTL leaves unread
  set previous [top_scan_output $block [$slice findITerm scan_out\[3\]] [$slice getName]_scan_out_3]
  if {[llength [$previous getITerms]] != 1 || [llength [$previous getBTerms]]} {
    utl::error FLW 969 "scan: [$slice getName]/scan_out\[3\] already has loads on [$previous getName]"
  }
  set box [$slice getBBox]
  set last_location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {int($spine_middle * $dbu)}]]

  # The apb_clk flops, then a latch that is open while apb_clk is low, so that the core_clk
  # flop behind it samples the last apb_clk flop's value from before its edge. The slice's
  # flop ahead of them needs no latch, because apb_clk reaches its flops at the west end of
  # the spine some 500 ps before core_clk reaches the slice's.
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
    set last_location [$last getLocation]
    puts $report "  scan_lockup_0 lockup"
  }

  # The chain's spine flops, from east to west, so that the segment ends near the west edge
  foreach inst [top_scan_order [dict get $regions $chain] west] {
    top_scan_drive [$inst findITerm SI] $previous
    set previous [top_scan_output $block [$inst findITerm QN] [$inst getName]_scan]
    set inverted [expr {!$inverted}]
    incr count
    puts $report "  [$inst getName] core_clk"
    set last_location [$inst getLocation]
  }

  # scan_out[k], which the RTL ties low through a buffer. The port's old net
  # and its buffer go (the tie cell goes below): left behind, the net kept the
  # port's name, and the netlist written from the database gave the port two
  # drivers (tb03; eco_ports.tcl removes them from that database). Every spine
  # flop inverts, and the slices' chains do not, so a chain with an odd count
  # ends in an inverter.
  set port [$block findBTerm scan_out\[$chain\]]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    top_drop_stale_net $old_net
  }
  set out_net [odb::dbNet_create $block scan_out_net_$chain]
  $port connect $out_net
  set master [expr {$inverted ? $::env(SCAN_OUT_INVERTER) : $::env(SCAN_OUT_BUFFER)}]
  set driver [odb::dbInst_create $block [$db findMaster $master] scan_out_driver_$chain]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out_net
  $driver setLocation {*}$last_location
  $driver setPlacementStatus PLACED
  puts $report "  $count spine flops"
  lappend lengths $count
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
utl::info FLW 964 "scan: 8 chains through [dict size $slices] slices, spine flops by chain [join $lengths { }], [llength $apb_flops] apb_clk flops behind a lockup latch, $gates clock gates on $::env(SCAN_ENABLE_PORT)"
