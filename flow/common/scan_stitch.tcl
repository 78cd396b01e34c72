# Scan chains stitched by location, for the global-placement hook

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]

# Test enable of every clock gate. Yosys ties it low on the gates that it
# adds, and a tie cell left without loads is removed.
proc scan_drop_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
    return
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net ne $scan_enable} {
      $test_enable disconnect
      $test_enable connect $scan_enable
      scan_drop_idle_tie $old_net
    }
    incr gates
  }
}

# Scan flops with their places. A synchronizer's first stage may be inside a
# chain but never at its end, where scan_out would sample a metastable flop.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 931 "only $flop_count scan flops for $chain_count chains"
}
proc scan_first_stage {inst} {
  string match *first_stage* [$inst getName]
}

# Each chain takes a vertical strip of the core with an equal share of the
# flops. It runs down the western half of its strip and back up the eastern
# half, so that both of its ends lie near the pin edge.
set flops [lsort -real -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -real -increasing -index 2 [lrange $strip $half end]]
  set order [lmap item [concat $down $up] {lindex $item 0}]
  if {[scan_first_stage [lindex $order end]]} {
    set other [llength $order]
    while {[incr other -1] >= 0 && [scan_first_stage [lindex $order $other]]} {}
    if {$other < 0} {
      utl::error FLW 932 "chain $chain holds only synchronizer first stages"
    }
    set last [lindex $order end]
    lset order end [lindex $order $other]
    lset order $other $last
  }
  lappend chains $order
}

# Ports of a chain. scan_out is tied low in the RTL, maybe by one tie cell
# for all four, so each scan_out gets a net of its own and idle ties go.
proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "no port $name"
  }
  return $bterm
}
proc scan_input_net {block name} {
  set bterm [scan_port $block $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
proc scan_output_net {block name chain} {
  set bterm [scan_port $block $name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    scan_drop_idle_tie $old_net
  }
  set net [odb::dbNet_create $block scan_out_net_$chain]
  $bterm connect $net
  return $net
}

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN to
# scan_out. SDFH has only QN, so every stage inverts. A chain of odd length
# gets an inverter before scan_out, so that scan_out repeats scan_in after
# as many cycles as the chain has flops.
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set inverter_master [$db findMaster $::env(SCAN_OUT_INVERTER)]
set report [open $::env(SCAN_CHAIN_REPORT) w]
set chain 0
foreach order $chains {
  set in_net [scan_input_net $block scan_in\[$chain\]]
  set out_net [scan_output_net $block scan_out\[$chain\] $chain]
  set previous $in_net
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  set inverted 0
  foreach inst $order {
    set scan_in_pin [$inst findITerm SI]
    $scan_in_pin disconnect
    $scan_in_pin connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
    puts $report "  [$inst getName] [expr {$inverted ? "inverted" : "true"}]"
    set inverted [expr {!$inverted}]
  }
  set cell [expr {$inverted ? $inverter_master : $buffer_master}]
  set driver [odb::dbInst_create $block $cell scan_out_driver_$chain]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out_net
  $driver setLocation {*}[[lindex $order end] getLocation]
  $driver setPlacementStatus PLACED
  incr chain
}
close $report
utl::info FLW 934 "scan: $chain_count chains over $flop_count flops, $gates clock gates on $::env(SCAN_ENABLE_PORT)"
