# Slices in two rows of four, every pin edge facing the spine

source [file join [file dirname [info script]] geometry.tcl]

# Slice n sits in column n/2, even slices in the lower row and odd ones above them.
# Slices 0 to 3 then fill the west half under HBM link 0, and 4 to 7 the east half under link 1.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dct_slice"} continue
  if {![regexp {^u_slice([0-7])$} [$inst getName] -> number]} {
    error "slices: unexpected slice instance [$inst getName]"
  }
  dict set slices $number $inst
}
if {[dict size $slices] != 8} {
  error "slices: found [dict size $slices] slice instances, expected 8"
}

dict for {number inst} $slices {
  set x [lindex $column_x [expr {$number / 2}]]
  if {$number % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation R0
  } else {
    # Mirrored about the x axis so that the pin edge faces down onto the spine
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

puts [format "slices: %.2f x %.2f um, channels %.2f um, spine %.2f um from y %.2f to %.2f" \
  $slice_width $slice_height $channel [expr {$spine_top - $spine_bottom}] $spine_bottom $spine_top]
