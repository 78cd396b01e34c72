# Port reset copies at their pins, fixed for global placement
#
# Each copy of the core reset synchronizer gates the valid and credit outputs of one pin
# group. Left free, a copy is pulled toward the west corner by its core_rst_n and test_mode
# nets, so it is fixed in the spine next to its pins while the rest is placed. The global
# placement hook frees it again for legalization.

source [file join [file dirname [info script]] geometry.tcl]

set port_resets {
  u_reset/gen_mesh_sync[0].u_sync/ {req0_credit rsp0_valid}
  u_reset/gen_mesh_sync[1].u_sync/ {req1_credit rsp1_valid}
  u_reset/gen_mesh_sync[2].u_sync/ {req2_credit rsp2_valid}
  u_reset/gen_mesh_sync[3].u_sync/ {req3_credit rsp3_valid}
  u_reset/gen_hbm_sync[0].u_sync/  {hbm0_valid}
  u_reset/gen_hbm_sync[1].u_sync/  {hbm1_valid}
  u_reset/u_meta_sync/             {meta_credit}
  u_reset/u_far_sync/              {far_valid}
}

# Cells of each copy, by instance name with the brackets unescaped. Tie cells are left free,
# because the flow names them after a load that need not be their own copy's.
dict for {prefix pins} $port_resets {
  dict set members $prefix {}
}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  dict for {prefix pins} $port_resets {
    if {[string first $prefix $name] == 0} {
      dict lappend members $prefix $inst
    }
  }
}

# Spine edge that faces the pins, 3 um inside it
set inset 3.0
set fixed 0
dict for {prefix pins} $port_resets {
  set cells [dict get $members $prefix]
  if {[llength $cells] == 0} {
    utl::error FLW 981 "port resets: no cells under $prefix"
  }

  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} { utl::error FLW 982 "port resets: no port $pin" }
    set box [$bterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set pin_x [expr {$sum_x / [llength $pins]}]
  set pin_y [expr {$sum_y / [llength $pins]}]

  if {$pin_x > $die_width - 2.0} {
    set x [expr {$die_width - $channel + $inset}]
    set y $pin_y
  } elseif {$pin_y > $die_height / 2.0} {
    set x $pin_x
    set y [expr {$spine_top - $inset}]
  } else {
    set x $pin_x
    set y [expr {$spine_bottom + $inset}]
  }

  # Side by side along the rows, one micron apart
  set offset 0
  foreach inst $cells {
    $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr offset
    incr fixed
  }
  utl::info FLW 983 [format "port resets: %d cells of %s at (%.1f, %.1f)" [llength $cells] $prefix $x $y]
}
utl::info FLW 984 "port resets: $fixed cells fixed for global placement"
