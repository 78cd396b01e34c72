# Worst paths of the placed top at the slow corner, with wire estimates from placement
# REPORT_ODB: the database to time

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(TOP_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/top_paths.rpt
set stream [open $report w]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      lappend slacks [get_property $path slack]
    }
    set wns [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0.0}]
    set tns [expr {[llength $slacks] ? [tcl::mathop::+ {*}$slacks] : 0.0}]
    puts $stream [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $corner $check $wns $tns [llength $slacks]]
  }
}
close $stream

# Endpoints by unit: the unit of the first register or port on each failing path
set units {}
set worst {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set from [lindex [split $start /] 0]
  set to [lindex [split $end /] 0]
  dict incr units "$from -> $to"
  set slack [get_property $path slack]
  if {![dict exists $worst "$from -> $to"] || $slack < [dict get $worst "$from -> $to"]} {
    dict set worst "$from -> $to" $slack
  }
}
set stream [open $report a]
puts $stream "\nFailing endpoints at the slow corner by start and end unit (count, worst slack in ps):"
set rows {}
dict for {key count} $units {
  lappend rows [list $key $count [dict get $worst $key]]
}
foreach row [lsort -real -index 2 $rows] {
  puts $stream [format "  %-60s %6d %8.1f" {*}$row]
}
close $stream

report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew input_pins} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report
puts "report: written to $report"
