# Top pins by edge group, in the order of the pin order file

source [file join [file dirname [info script]] geometry.tcl]

# Span of each group along its edge, in um
set half [expr {$die_width / 2.0}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
set west_half_end [expr {[lindex $column_x 1] + $slice_width}]
dict set span south_clock {3.0 7.0}
dict set span south_links [list [lindex $column_x 0] $west_half_end]
dict set span north_hbm0 [list [lindex $column_x 0] [expr {$half - 40.0}]]
dict set span north_meta [list [expr {$half - 32.0}] [expr {$half + 32.0}]]
dict set span north_hbm1 [list [expr {$half + 40.0}] [expr {[lindex $column_x 3] + $slice_width}]]
dict set span east_far [list [expr {$spine_bottom + 4.0}] [expr {$spine_top - 4.0}]]
dict set span west_test [list [expr {$spine_bottom + 4.0}] [expr {$spine_middle - 2.0}]]
dict set span west_apb [list [expr {$spine_middle + 2.0}] [expr {$spine_top - 4.0}]]

# Vertical layer M7 on the north and south edges, M6 on the east and west
dict set layer south M7
dict set layer north M7
dict set layer east M6
dict set layer west M6
set track_offset 0.016
set track_pitch 0.064
set pin_depth 0.512

# Read the order file
set order_file $::env(TOP_PIN_ORDER)
set stream [open $order_file]
set group ""
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[lindex $line 0] eq "group"} {
    set group [lindex $line 1]
    dict set edge $group [lindex $line 2]
    dict set members $group {}
    continue
  }
  if {$group eq ""} { error "pins: $order_file lists $line before any group" }
  dict lappend members $group $line
}
close $stream

# Spread each group evenly over its span, on the layer's tracks
set placed 0
dict for {group names} $members {
  set side [dict get $edge $group]
  lassign [dict get $span $group] start end
  set count [llength $names]
  set step [expr {($end - $start) / $count}]
  if {$step < 2 * $track_pitch} {
    error "pins: group $group needs $count pins in [format %.1f [expr {$end - $start}]] um"
  }
  set metal [dict get $layer $side]
  set previous ""
  for {set index 0} {$index < $count} {incr index} {
    set name [lindex $names $index]
    if {[$block findBTerm $name] eq "NULL"} { error "pins: $name of $order_file is no port of dct_top" }
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    if {$along eq $previous} { error "pins: $name shares a track with the pin before it" }
    set previous $along
    switch $side {
      south { place_pin -pin_name $name -layer $metal -location [list $along [expr {$pin_depth / 2}]] -pin_size [list 0.032 $pin_depth] }
      north { place_pin -pin_name $name -layer $metal -location [list $along [expr {$die_height - $pin_depth / 2}]] -pin_size [list 0.032 $pin_depth] }
      east  { place_pin -pin_name $name -layer $metal -location [list [expr {$die_width - $pin_depth / 2}] $along] -pin_size [list $pin_depth 0.032] }
      west  { place_pin -pin_name $name -layer $metal -location [list [expr {$pin_depth / 2}] $along] -pin_size [list $pin_depth 0.032] }
    }
    incr placed
  }
}

# Every port must have a place
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "pins: $placed pins placed from $order_file, but dct_top has $ports ports"
}
puts "pins: $placed pins placed from $order_file"
