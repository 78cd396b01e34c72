# Repeaters of the ECO's split (eco_route.tcl): where one may stand, and a check
# that none stands beside its driver or its load. A repeater shortens a wire
# only if it stands along it, away from both ends; a point over a block is no
# place for one, since the legalizer would move it to the block's edge.

# Boxes where no cell stands: every block instance, grown by margin (DBU), and
# every hard placement blockage
proc eco_repeater_keepouts {block margin} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc eco_repeater_free {x y core keepouts} {
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} { return 0 }
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 0 }
  }
  return 1
}

# Points on a net's routed wire, each straight piece sampled at step: {x y}
# ... and the wire's length last. The wire's paths come in no order along
# the way, so a point's place on the way is judged by its distances alone.
proc eco_repeater_wire_points {net step} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set walker [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  $walker begin $wire
  set points {}
  set total 0
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} continue
      set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {[$shape getDX] >= [$shape getDY]} {
        for {set x [$shape xMin]} {$x <= [$shape xMax]} {incr x $step} { lappend points [list $x $cy] }
        incr total [$shape getDX]
      } else {
        for {set y [$shape yMin]} {$y <= [$shape yMax]} {incr y $step} { lappend points [list $cx $y] }
        incr total [$shape getDY]
      }
    }
  }
  if {$total == 0} { return {} }
  lappend points $total
  return $points
}

# The same on the straight path from a driver to a load, first in x, then in y
proc eco_repeater_line_points {from to step} {
  lassign $from fx fy
  lassign $to tx ty
  set total [expr {abs($tx - $fx) + abs($ty - $fy)}]
  if {$total == 0} { return {} }
  set points {}
  for {set s 0} {$s <= $total} {incr s $step} {
    set along_x [expr {min($s, abs($tx - $fx))}]
    set along_y [expr {$s - $along_x}]
    lappend points [list [expr {$fx + ($tx >= $fx ? $along_x : -$along_x)}] [expr {$fy + ($ty >= $fy ? $along_y : -$along_y)}]]
  }
  lappend points $total
  return $points
}

# A point's share of the way from driver to load through it, as
# eco_repeater_check measures it: d(driver, point) / (d(driver, point) +
# d(point, load)), Manhattan; and that way's length
proc eco_repeater_share {x y driver load} {
  lassign $driver dx dy
  lassign $load lx ly
  set before [expr {abs($x - $dx) + abs($y - $dy)}]
  set way [expr {$before + abs($lx - $x) + abs($ly - $y)}]
  return [list [expr {$way == 0 ? 0.0 : double($before) / $way}] $way]
}

# The free point of the path whose share is nearest one half, within
# [low, 1 - low]: {x y share}, or {} where none is free
proc eco_repeater_stand {points driver load core keepouts low} {
  if {[llength $points] < 2} { return {} }
  set best {}
  set best_off 2.0
  foreach point [lrange $points 0 end-1] {
    lassign $point x y
    lassign [eco_repeater_share $x $y $driver $load] share way
    if {$share < $low || $share > 1.0 - $low} continue
    set off [expr {abs($share - 0.5)}]
    if {$off >= $best_off} continue
    if {![eco_repeater_free $x $y $core $keepouts]} continue
    set best [list $x $y $share]
    set best_off $off
  }
  return $best
}

# Where the path's points with a share within [low, 1 - low] are all
# covered, the free point nearest the path's point whose share is nearest
# one half, off the path: searched in square rings of one step out to
# radius (DBU), taking the first ring that holds a point whose share lies
# within [low, 1 - low] and whose way is at most detour times the path's
# length; on that ring, the shortest way. {x y share}, or {}.
proc eco_repeater_stand_near {points driver load core keepouts low detour radius step} {
  if {[llength $points] < 2} { return {} }
  set total [lindex $points end]
  set mid {}
  set mid_off 2.0
  foreach point [lrange $points 0 end-1] {
    lassign $point x y
    set off [expr {abs([lindex [eco_repeater_share $x $y $driver $load] 0] - 0.5)}]
    if {$off < $mid_off} { set mid $point; set mid_off $off }
  }
  lassign $mid mx my
  for {set r $step} {$r <= $radius} {incr r $step} {
    set best {}
    set best_way 0
    for {set i [expr {-$r}]} {$i <= $r} {incr i $step} {
      foreach {x y} [list [expr {$mx + $i}] [expr {$my - $r}] [expr {$mx + $i}] [expr {$my + $r}] \
          [expr {$mx - $r}] [expr {$my + $i}] [expr {$mx + $r}] [expr {$my + $i}]] {
        lassign [eco_repeater_share $x $y $driver $load] share way
        if {$share < $low || $share > 1.0 - $low || $way > $detour * $total} continue
        if {$best ne "" && $way >= $best_way} continue
        if {![eco_repeater_free $x $y $core $keepouts]} continue
        set best [list $x $y $share]
        set best_way $way
      }
    }
    if {$best ne ""} { return $best }
  }
  return {}
}

# A repeater's place for a path from driver to load: on the path first, then
# off it (a way of 1.5 times the path's length at most, within 80 um of its
# middle): {x y share where}, or {}
proc eco_repeater_find {points driver load core keepouts dbu} {
  set stand [eco_repeater_stand $points $driver $load $core $keepouts 0.3]
  if {[llength $stand]} { return [concat $stand [list "on its path"]] }
  set stand [eco_repeater_stand_near $points $driver $load $core $keepouts 0.3 1.5 [expr {80 * $dbu}] $dbu]
  if {[llength $stand]} { return [concat $stand [list "off its path, beside its middle"]] }
  return {}
}

proc eco_repeater_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a net's driver stands: its output pin's cell, or its input port; {} if none
proc eco_repeater_driver {net} {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [eco_repeater_centre [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $driver
}

# Each repeater named must stand between its driver and its one load, with at
# least min_share of the driver-to-load distance (Manhattan, through the
# repeater) on each side. A repeater beside its driver or its load is an error.
proc eco_repeater_check {block names min_share} {
  set dbu [$block getDbUnitsPerMicron]
  set bad {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_repeater_check: no repeater $name" }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} { error "eco_repeater_check: $name is not connected" }
    set driver [eco_repeater_driver $input]
    if {$driver eq ""} { error "eco_repeater_check: no driver of $name" }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [eco_repeater_centre [$iterm getInst]] }
    }
    if {[llength $loads] != 1 || [llength [$output getBTerms]] != 0} {
      error "eco_repeater_check: $name drives [llength $loads] cell loads and [llength [$output getBTerms]] ports, not one load"
    }
    lassign [eco_repeater_centre $inst] x y
    lassign $driver dx dy
    lassign [lindex $loads 0] lx ly
    set before [expr {abs($x - $dx) + abs($y - $dy)}]
    set after [expr {abs($lx - $x) + abs($ly - $y)}]
    set share [expr {$before + $after == 0 ? 0.0 : double($before) / ($before + $after)}]
    set line [format "%s at (%.1f, %.1f) um: %.1f um from its driver, %.1f um to its load (%.0f%%)" \
      $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($before) / $dbu}] \
      [expr {double($after) / $dbu}] [expr {100.0 * $share}]]
    if {$share < $min_share} {
      lappend bad "$line, beside its driver"
    } elseif {$share > 1.0 - $min_share} {
      lappend bad "$line, beside its load"
    } else {
      puts "eco_repeater_check: $line"
    }
  }
  if {[llength $bad]} {
    foreach line $bad { puts "eco_repeater_check: FAIL $line" }
    error "eco_repeater_check: [llength $bad] of [llength $names] repeaters stand beside their driver or load"
  }
  puts "eco_repeater_check: [llength $names] repeaters stand between their drivers and loads"
}

# The strongest master of a cell's family and Vt (ASAP7 names: BUFx6f_ASAP7_75t_L
# is family BUF, drive 6, Vt L) with the same pins, up to drive 16, so that
# the cell's own input stays a load that its driver can take, and none that
# dont_use patterns name; the master itself where none is stronger. A pattern
# that names the master itself bars nothing here: such a pattern (SDF*, the
# scan flip-flops) keeps synthesis from cells that a later step places.
proc eco_repeater_strongest {master dont_use} {
  set pattern {^(.+?)x([0-9]+)(f?)_(ASAP7_75t_[RL])$}
  if {![regexp $pattern [$master getName] -> family drive fast vt]} { return $master }
  set pins [lsort [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
  }]]
  set best $master
  set best_drive $drive
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp $pattern $name -> other_family other_drive other_fast other_vt]} continue
      if {$other_family ne $family || $other_vt ne $vt || $other_drive <= $best_drive || $other_drive > 16} continue
      set banned 0
      foreach rule $dont_use {
        if {[string match $rule $name] && ![string match $rule [$master getName]]} { set banned 1 }
      }
      if {$banned} continue
      set other_pins [lsort [lmap mterm [$other getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
      }]]
      if {$other_pins ne $pins} continue
      set best $other
      set best_drive $other_drive
    }
  }
  return $best
}
