# Worst paths of a placed database at the slow corner, through ORFS's 'run' target
# TIMING_ODB: the database; TIMING_REPORT: the report to write

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]

# Summary by corner
foreach corner {slow fast} {
  puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
puts $report ""

# Worst paths, one per endpoint, with their stages and logic depth. The flow
# leaves the scan enable free, but sign-off holds it in each mode, so the
# paths are listed as func sees them.
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
puts $report "worst paths with $::env(SCAN_ENABLE_PORT) at 0 (func):"
set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
puts $report [format "%8s %6s %-60s %-60s" slack depth startpoint endpoint]
foreach path_end $path_ends {
  set cells {}
  set pins [[$path_end path] pins]
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst ne "NULL" && [lindex $cells end] ne $inst} {
      lappend cells $inst
    }
  }
  set depth [expr {max(0, [llength $cells] - 2)}]
  set start [get_property $path_end startpoint]
  puts $report [format "%8.1f %6d %-60s %-60s" [sta::time_sta_ui [$path_end slack]] $depth \
    [get_full_name $start] [get_full_name [$path_end pin]]]
}
puts $report ""

# Endpoints in violation by module
set modules {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set name [get_full_name [$path_end pin]]
  set module [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  dict incr modules $module
}
puts $report "violating endpoints by module:"
dict for {module count} $modules {
  puts $report [format "  %-30s %6d" $module $count]
}
if {![dict size $modules]} {
  puts $report "  none"
}
puts $report ""
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $::env(TIMING_REPORT).paths
puts "timing_report: written to $::env(TIMING_REPORT)"
