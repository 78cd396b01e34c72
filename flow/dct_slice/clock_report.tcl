# Clock arrival at the slice's registers, at the one corner that CORNERS names
# CLOCK_REPORT_ODB: the database; CLOCK_REPORT_SPEF: its parasitics, else estimates from
# placement, or from its global route with CLOCK_REPORT_GLOBAL_ROUTE set

source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname [file tail $::env(CLOCK_REPORT_ODB)]]
load_design $stage.odb $stage.sdc
set_wire_rc -clock -layers {M5 M6}
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} elseif {[info exists ::env(CLOCK_REPORT_GLOBAL_ROUTE)]} {
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Arrivals by kind of leaf: behind a clock gate, on a free leaf, SRAM
set arrivals [dict create gated {} free {} sram {}]
set gate_lead {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set cell [get_cells -of_objects $pin]
  set net [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set kind free
  if {[get_property [get_lib_cells -of_objects $cell] is_memory] || [string match fakeram* [get_property $cell ref_name]] || [string match fakereg* [get_property $cell ref_name]]} {
    set kind sram
  } elseif {[llength $driver] && [string match ICG* [get_property $driver ref_name]]} {
    set kind gated
    set gate_arrival [get_property [get_pins -of_objects $driver -filter "name == CLK"] arrival_max_rise]
    lappend gate_lead [expr {$arrival - $gate_arrival}]
  }
  dict lappend arrivals $kind $arrival
}

proc clock_stats {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} { return "none" }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  format "%6d %8.1f %8.1f %8.1f %8.1f %8.1f" $count $mean [lindex $values 0] \
    [lindex $values [expr {$count / 100}]] [lindex $values [expr {$count * 99 / 100}]] [lindex $values end]
}
puts "core_clk at the $::env(CORNERS) corner, $stage"
puts "kind        count     mean    least      1st     99th greatest (ps)"
set all {}
foreach kind {gated free sram} {
  puts [format "%-8s %s" $kind [clock_stats [dict get $arrivals $kind]]]
  lappend all {*}[dict get $arrivals $kind]
}
puts [format "%-8s %s" all [clock_stats $all]]
puts [format "%-8s %s" gate_lead [clock_stats $gate_lead]]
