# Global-placement set-up of the top

source [file join [file dirname [info script]] port_resets.tcl]
source [file join [file dirname [info script]] meta_register.tcl]
source [file join [file dirname [info script]] geometry.tcl]

# Channel blockages
# The channels between slices carry the wires from the spine to the margins
# on M3, M5 and M7. Left open, the placer put 2,275 cells into the lower
# channel between columns 0 and 1 (t05), most of them link 2's input logic,
# and global routing overflowed along it. The wire buffers that repair puts
# on nets across a slice row are still legalized into the channels.
set blockages 0
foreach row_y [list $lower_y $upper_y] {
  for {set column 0} {$column < 3} {incr column} {
    set x1 [expr {[lindex $column_x $column] + $slice_width}]
    set x2 [lindex $column_x [expr {$column + 1}]]
    set blockage [odb::dbBlockage_create $block \
      [expr {round($x1 * $dbu)}] [expr {round($row_y * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round(($row_y + $slice_height) * $dbu)}]]
    $blockage setSoft
    incr blockages
  }
}
utl::info FLW 986 "channels: $blockages soft blockages between the slices"
