# Slice rows, channels and spine of the top, from the die and the slice outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

set slice_master [[ord::get_db] findMaster dct_slice]
if {$slice_master eq "NULL"} {
  error "geometry: no dct_slice master is loaded (slice abstract missing)"
}
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# Placement grid that slice corners snap to
set site_width 0.054
set row_height 0.270

# Four columns with equal channels between them and at both edges
set channel [expr {($die_width - 4 * $slice_width) / 5.0}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$channel + $column * ($slice_width + $channel)}]
  lappend column_x [expr {round($x / $site_width) * $site_width}]
}

# Spine of 60 um between the rows, the rest split into the two edge margins
set spine_height 60.0
set margin [expr {($die_height - 2 * $slice_height - $spine_height) / 2.0}]
set lower_y [expr {round($margin / $row_height) * $row_height}]
set upper_y [expr {round(($die_height - $margin - $slice_height) / $row_height) * $row_height}]
set spine_bottom [expr {$lower_y + $slice_height}]
set spine_top $upper_y

if {$channel > 12.0 || $channel < 5.0} {
  error "geometry: channel of [format %.2f $channel] um between slices is outside 5 to 12 um"
}
