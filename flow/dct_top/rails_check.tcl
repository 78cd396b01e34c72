# Post-PDN hook of the top: every full-width M2 rail of VDD and VSS must have a
# V2 cut to the straps above it within the span of each slice column. A rail
# that reaches a strap only in the channels between slices feeds some 160 um
# of cells through M1 and M2 alone: the flow's drop map of tb03 read up to
# 331 mV along one such row, where the straps ended at the slices' grid halo
# just short of the rail.

proc rails_check {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dct_slice"} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set spans [lsort -unique $spans]
  if {[llength $spans] == 0} { utl::error FLW 991 "rails: no slice placed" }
  set missing 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 992 "rails: no net $name" }
    # Cuts from M2 up, by the rail's centre line
    set cuts [dict create]
    set rails {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          if {[[$via getBottomLayer] getName] eq "M2"} {
            dict lappend cuts [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
          }
        } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getDX] >= 300 * $dbu} {
          lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[llength $rails] == 0} { utl::error FLW 993 "rails: $name has no full-width M2 rail" }
    foreach rail $rails {
      lassign $rail x0 y0 x1 y1
      set on_rail {}
      dict for {y list} $cuts {
        if {$y >= $y0 && $y <= $y1} { lappend on_rail {*}$list }
      }
      foreach span $spans {
        lassign $span sx0 sx1
        if {$sx0 < $x0 || $sx1 > $x1} continue
        set found 0
        foreach cut $on_rail {
          if {[lindex $cut 0] >= $sx0 && [lindex $cut 1] <= $sx1} { set found 1; break }
        }
        if {!$found} {
          incr missing
          utl::warn FLW 994 "rails: $name rail at y [expr {$y0 / double($dbu)}] has no cut to a strap over x [expr {$sx0 / double($dbu)}] to [expr {$sx1 / double($dbu)}]"
        }
      }
    }
    utl::info FLW 995 "rails: $name, [llength $rails] full-width rails checked over [llength $spans] slice columns"
  }
  if {$missing} { utl::error FLW 996 "rails: $missing rail spans over slices reach no strap" }
}
rails_check
