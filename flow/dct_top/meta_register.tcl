# Metadata input register at its pins, fixed for global placement
#
# meta_valid enables every live bit of the metadata input register
# (u_meta_steer's input_flit, 108 bits, and input_valid). The metadata pins sit at
# the centre of the north edge, above the upper slice row, and the placer drew the
# register into the spine: on tb11's routed base meta_valid reached those enables
# through six wire buffers over the upper row, 568 ps of a 690 ps budget with every
# cell already LVT, and it was the worst setup class (-52.9 ps at sign-off). So the
# register stands in the north margin under its pins while the rest is placed. The
# crossing of the upper row then lies on the register's outputs into the input FIFO,
# which have a whole cycle. The global placement hook frees the cells again for
# legalization.

source [file join [file dirname [info script]] geometry.tcl]

# Register bits by the port that feeds them: input_flit[i] from meta_flit[i],
# input_valid from meta_valid
set meta_cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_meta_steer/input_flit\[([0-9]+)\]\$_} $name -> bit]} {
    lappend meta_cells [list $inst "meta_flit\[$bit\]"]
  } elseif {[regexp {^u_meta_steer/input_valid\$_} $name]} {
    lappend meta_cells [list $inst meta_valid]
  }
}
# 128 bits less the 20 that the register holds at zero, and input_valid
if {[llength $meta_cells] != 109} {
  utl::error FLW 1001 "meta register: found [llength $meta_cells] register bits, expected 109"
}

# Each bit under its port, the bits in four rows by their order along the edge
# (the pins are 0.49 um apart, a register about 1.1 um wide), input_valid in a
# fifth row. The rows lie in the north margin, clear of the slices' halo.
set placed {}
foreach entry $meta_cells {
  lassign $entry inst port
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 1002 "meta register: no port $port" }
  set box [$bterm getBBox]
  lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $inst $port]
}
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set margin_bottom [expr {$upper_y + $slice_height + 1.08}]
set row_pitch 1.35
set rank 0
foreach entry [lsort -real -index 0 $placed] {
  lassign $entry x inst port
  set row [expr {$port eq "meta_valid" ? 4 : $rank % 4}]
  if {$port ne "meta_valid"} { incr rank }
  set y [expr {$core_top - 0.54 - $row * $row_pitch}]
  if {$y < $margin_bottom} {
    utl::error FLW 1003 "meta register: row $row at y [format %.2f $y] lies below the north margin"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
utl::info FLW 1004 [format "meta register: %d cells fixed in the north margin, y %.2f to %.2f" \
  [llength $placed] [expr {$core_top - 0.54 - 4 * $row_pitch}] [expr {$core_top - 0.54}]]
