# Floorplan and scan targets of a level, held against its databases and flow settings
# TARGET_FLOORPLAN_ODB: the floorplan; TARGET_PLACED_ODB: the placed design (global or detailed)

set failures {}
proc target_fail {message} {
  global failures
  lappend failures $message
  puts "target_check: FAIL $message"
}
proc target_pass {message} {
  puts "target_check: ok $message"
}

# Targets by level
set level $::env(DESIGN_NAME)
switch -- $level {
  dct_slice {
    set target(utilization) 54.0
    set target(edges) {north}
    set target(orientations) {R0}
    set target(chains) 4
    set target(top_layer) M6
  }
  dct_top {
    set target(utilization) {}
    set target(edges) {north south east west}
    set target(orientations) {R0 MX}
    set target(chains) 8
    set target(top_layer) M7
  }
  default {
    puts "target_check: FAIL no targets for level $level"
    exit 1
  }
}
set utilization_tolerance 3.0
set sram_channel 5.0

foreach name {TARGET_FLOORPLAN_ODB TARGET_PLACED_ODB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "target_check: FAIL cannot read $name ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
    exit 1
  }
}

# Flow settings
if {$::env(MAX_ROUTING_LAYER) ne $target(top_layer)} {
  target_fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the target M1 to $target(top_layer)"
} else {
  target_pass "routing layers up to $target(top_layer)"
}
if {$::env(SCAN_CHAINS) != $target(chains)} {
  target_fail "SCAN_CHAINS is $::env(SCAN_CHAINS), the target $target(chains)"
}

# Utilization at the floorplan: cells, taps and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(TARGET_FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$target(utilization) ne ""} {
  if {abs($utilization - $target(utilization)) > $utilization_tolerance} {
    target_fail [format "utilization at the floorplan %.1f%%, the target %.1f%% within %.1f points" \
      $utilization $target(utilization) $utilization_tolerance]
  } else {
    target_pass [format "utilization at the floorplan %.1f%%" $utilization]
  }
}
odb::dbDatabase_destroy $floorplan_db

# The placed design
read_db $::env(TARGET_PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set top_layer_number [[[[ord::get_db] getTech] findLayer $target(top_layer)] getRoutingLevel]

# Pins on the target edges, no higher than the top layer
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    target_fail "pin [$bterm getName] has no shape"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set edges {}
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      set allowed 0
      foreach edge $edges {
        if {$edge in $target(edges)} { set allowed 1 }
      }
      if {!$allowed} {
        target_fail "pin [$bterm getName] is not on the [join $target(edges) {, }] edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer_number} {
        target_fail "pin [$bterm getName] is above $target(top_layer)"
      }
    }
  }
}
target_pass "$pins pins checked on the [join $target(edges) {, }] edge"

# Macros in their orientations, each with a soft blockage over the 5 um
# channel at its west (pin) edge
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  if {[$inst getOrient] ni $target(orientations)} {
    target_fail "macro [$inst getName] is [$inst getOrient], the target [join $target(orientations) { or }]"
  }
  if {![string match fake* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set channel_left [expr {[$box xMin] - round($sram_channel * $dbu)}]
  set covered 0
  foreach soft $blockages {
    if {[$soft xMin] <= $channel_left && [$soft xMax] >= [$box xMin] &&
        [$soft yMin] <= [$box yMin] && [$soft yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    target_fail "SRAM [$inst getName] has no soft blockage over a $sram_channel um channel at its west edge"
  }
}
target_pass "$macros macros checked"

# Scan chains: trace each from scan_in through SI and QN, and through
# buffers and inverters that repair added, to scan_out
proc target_next {net} {
  set through {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {$pin eq "A" && [regexp {^(BUF|INV)} $master]} {
      lappend through $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      return [list port $index]
    }
  }
  foreach inst $through {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      set found [target_next $output]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
for {set chain 0} {$chain < $target(chains)} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    target_fail "chain $chain: no port scan_in\[$chain\] or nothing on it"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while {1} {
    set found [target_next $net]
    if {$found eq ""} {
      target_fail "chain $chain breaks after $length flops"
      break
    }
    lassign $found kind item
    if {$kind eq "port"} {
      if {$item != $chain} {
        target_fail "chain $chain ends on scan_out\[$item\]"
      } elseif {$length == 0} {
        target_fail "chain $chain holds no flop"
      } elseif {[string match *first_stage* [$last getName]]} {
        target_fail "chain $chain ends on a synchronizer's first stage"
      } else {
        target_pass "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], $length flops"
      }
      break
    }
    incr length
    if {$length > $scan_flops} {
      target_fail "chain $chain loops"
      break
    }
    set last $item
    set net [[$item findITerm QN] getNet]
  }
  incr chained $length
}
if {$chained != $scan_flops} {
  target_fail "$chained of $scan_flops scan flops are in the chains"
}
if {[$block findBTerm scan_in\[$target(chains)\]] ne "NULL"} {
  target_fail "a scan_in port beyond the $target(chains) chains"
}

if {[llength $failures]} {
  puts "target_check: [llength $failures] failures"
  exit 1
}
puts "target_check: PASS"
