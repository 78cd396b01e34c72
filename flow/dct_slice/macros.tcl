# SRAM placement of the slice: two rows along the south edge, all R0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set site_width 0.054

# Instances of one kit macro, in name order, which is way order
proc slice_macros {block master_name count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 911 "expected $count instances of $master_name, found [llength $found]"
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}
set tags [slice_macros $block fakeram7_256x32 4]
set maps [slice_macros $block fakeram_256x64 4]
set footprint [slice_macros $block fakeregfile_128x64 1]

# Each way keeps its tag and map RAMs side by side. Ways 0 and 1 take the
# south row, ways 2 and 3 the row above it with the footprint RAM at its east
# end, nearest the tracker and the decision logic.
set rows [list \
  [list [lindex $tags 0] [lindex $maps 0] [lindex $tags 1] [lindex $maps 1]] \
  [list [lindex $tags 2] [lindex $maps 2] [lindex $tags 3] [lindex $maps 3] $footprint]]

# Every SRAM has its pins on its west edge, on M4, so a channel of 6 um opens
# west of each one. Row origins sit on multiples of 2.16 um, where the M4
# tracks and the cell rows meet, so that each pin lies on a track.
set channel 6.0
set row_grid 2.16
set y [expr {ceil($core_bottom / $row_grid) * $row_grid}]
set channels {}
foreach row $rows {
  set x $core_left
  set row_height 0
  foreach inst $row {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$core_left + ceil(($x + $channel - $core_left) / $site_width) * $site_width}]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend channels [list [expr {$x - $channel}] $y $x [expr {$y + $height}]]
    utl::info FLW 912 "[$inst getName] ([$master getName]) at [format {%.3f %.3f} $x $y] R0"
    set x [expr {$x + $width}]
    set row_height [expr {max($row_height, $height)}]
  }
  set y [expr {ceil(($y + $row_height) / $row_grid) * $row_grid}]
}

# Soft blockages keep logic out of the pin channels, so the SRAM nets can
# reach their pins. Buffers that repair places there are still allowed.
foreach box $channels {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
utl::info FLW 913 "[llength $channels] soft blockages in the SRAM pin channels"
