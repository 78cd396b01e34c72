# Checks on the globally placed database, through ORFS's 'run' target
# PLACE_CHECK_ODB: the database to judge; SDC_FILE: the level's committed SDC

set failures {}
proc place_fail {message} {
  global failures
  lappend failures $message
  puts "place_check: FAIL $message"
}

# Every warning of the SDC counts, since an unmatched name is only a warning
rename ::sta::sta_warn ::sta::sta_warn_unchecked
set ::sdc_warnings {}
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_unchecked $id $message
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACE_CHECK_ODB)
read_sdc $::env(SDC_FILE)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Constraints that match nothing
foreach warning $::sdc_warnings {
  place_fail "SDC: $warning"
}

# Unconstrained endpoints, unclocked registers, ports without delays, loops
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach problem $problems {
  place_fail "timing: [lindex $problem 0]"
  foreach object [lrange $problem 1 20] {
    puts "place_check:   $object"
  }
}

# Macros: fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    place_fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    place_fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    place_fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      place_fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "place_check: [llength $macros] macros"

# Supplies: every supply pin on a supply net, and each net a connected grid
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  }
}
if {![llength $supply_nets]} {
  place_fail "no supply nets"
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr loose
      if {$loose <= 20} {
        place_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
# Cells are not yet legal on the rows, so only the grid itself is traced
foreach net $supply_nets {
  if {[catch {check_power_grid -net $net -floorplanning}]} {
    place_fail "supply $net: the grid does not reach every instance"
  }
}

if {[llength $failures]} {
  puts "place_check: [llength $failures] failures"
  exit 1
}
puts "place_check: PASS"
