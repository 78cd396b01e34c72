# Slice pins on the north (spine) edge, in the committed pin order

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Read the order
set order_file [open $::env(SLICE_PIN_ORDER)]
set groups {}
while {[gets $order_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^group (\S+)$} $line -> group]} {
    lappend groups $group
    set members($group) {}
  } else {
    lappend members($group) [string trim $line]
  }
}
close $order_file

# Every port of the netlist must be in the order, and nothing else
set ordered {}
foreach group $groups {
  lappend ordered {*}$members($group)
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}
set missing {}
foreach port $ports {
  if {$port ni $ordered} {
    lappend missing $port
  }
}
set extra {}
foreach port $ordered {
  if {$port ni $ports} {
    lappend extra $port
  }
}
if {[llength $missing] || [llength $extra]} {
  utl::error FLW 901 "pin order and netlist differ: not ordered {$missing}, not in the netlist {$extra}"
}

# Pins stand three M5 tracks apart with two tracks more between groups. The
# sequence is shifted so that core_clk falls on the track nearest the centre.
set track_offset 0.012
set track_pitch 0.048
set pin_step 3
set group_step 5
set position 0
foreach group $groups {
  if {$position > 0} {
    incr position [expr {$group_step - $pin_step}]
  }
  foreach pin $members($group) {
    set slot($pin) $position
    incr position $pin_step
  }
}
set centre_track [expr {round(($die_left + $die_right) / 2.0 / $track_pitch)}]
set first_track [expr {$centre_track - $slot(core_clk)}]
set last_x [expr {$track_offset + ($first_track + $position - $pin_step) * $track_pitch}]
if {$first_track * $track_pitch < $die_left + 1.0 || $last_x > $die_right - 1.0} {
  utl::error FLW 902 "[llength $ordered] pins do not fit on the north edge"
}

foreach pin $ordered {
  set x [expr {$track_offset + ($first_track + $slot($pin)) * $track_pitch}]
  place_pin -pin_name $pin -layer M5 -location [list $x $die_top] \
    -pin_size {0.024 0.288} -force_to_die_boundary
}
utl::info FLW 903 "placed [llength $ordered] pins on the north edge, core_clk at x = [format %.3f [expr {$track_offset + $centre_track * $track_pitch}]]"
