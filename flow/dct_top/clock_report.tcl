# Clock arrival of the top at the one corner that CORNERS names: slice clock pins, spine registers
# CLOCK_REPORT_ODB: the database; CLOCK_REPORT_SPEF: its parasitics, else placement estimates

source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname [file tail $::env(CLOCK_REPORT_ODB)]]
load_design $stage.odb $stage.sdc
set_wire_rc -clock -layers {M5 M6 M7}
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
set corner $::env(CORNERS)
set insertion [expr {$corner eq "fast" ? $::env(SLICE_INSERTION_FAST_PS) : $::env(SLICE_INSERTION_PS)}]

# Clock pins of core_clk registers, the slices apart
set slice_arrivals {}
set spine_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "dct_slice"} {
    lappend slice_arrivals $arrival
  } else {
    lappend spine_arrivals $arrival
  }
}
if {[llength $slice_arrivals] != 8 || ![llength $spine_arrivals]} {
  error "clock_report: found [llength $slice_arrivals] slice clock pins and [llength $spine_arrivals] spine registers"
}

proc clock_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set slice_least [tcl::mathfunc::min {*}$slice_arrivals]
set slice_greatest [tcl::mathfunc::max {*}$slice_arrivals]
set spine_least [tcl::mathfunc::min {*}$spine_arrivals]
set spine_greatest [tcl::mathfunc::max {*}$spine_arrivals]
set sorted [lsort -real $spine_arrivals]
set count [llength $sorted]
set report $::env(REPORTS_DIR)/clock_${stage}_$corner.rpt
set stream [open $report w]
puts $stream "core_clk at the $corner corner, [file tail $::env(CLOCK_REPORT_ODB)], slice insertion $insertion ps"
puts $stream [format "slice clock pins       %5d  %7.1f to %7.1f ps, mean %7.1f" 8 $slice_least $slice_greatest [clock_mean $slice_arrivals]]
puts $stream [format "spine registers        %5d  %7.1f to %7.1f ps, mean %7.1f" $count $spine_least $spine_greatest [clock_mean $spine_arrivals]]
puts $stream [format "spine, 1st to 99th percentile  %7.1f to %7.1f ps" \
  [lindex $sorted [expr {int(0.01 * $count)}]] [lindex $sorted [expr {int(0.99 * $count)}]]]
set block_least [expr {min($spine_least, $slice_least + $insertion)}]
set block_greatest [expr {max($spine_greatest, $slice_greatest + $insertion)}]
puts $stream [format "insertion, slice registers at pin plus %s ps: %.1f ps" $insertion $block_greatest]
puts $stream [format "skew across spine registers and slice registers: %.1f ps" [expr {$block_greatest - $block_least}]]
close $stream
report_clock_latency -digits 1 >> $report
puts [exec cat $report]
