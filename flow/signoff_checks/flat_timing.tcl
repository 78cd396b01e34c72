# Setup and hold of the flat dct_top at one corner and mode
set ::flat_check flat_timing
source [file join [file dirname [info script]] flat_load.tcl]

# Worst and total negative slack of each check
set verdict PASS
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e10 || $worst < -1e10} { flat_fail "$mode $corner: no constrained $check path" }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "flat_timing: %-5s %-4s %-5s WNS %8.1f ps  TNS %10.1f ps" $mode $corner $check $worst $total]
  if {$worst < 0} { set verdict FAIL }
}

# Scan steps between the clocks in shift. Both clock pins get one tester edge, and the hold
# slack of each step is the offset that the capturing clock's pin may lag the other's.
# Chain 0 crosses both ways, into a scan input each time.
if {$mode eq "shift"} {
  foreach {from to} {core_clk apb_clk apb_clk core_clk} {
    set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]
    if {[llength $paths] != 1} { flat_fail "$mode $corner: no hold path from $from to $to (the scan step of chain 0)" }
    set path [lindex $paths 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![string match */SI $endpoint]} { flat_fail "$mode $corner: the hold path from $from to $to ends at $endpoint, not at a scan input" }
    # A path's slack property is already in the user's time unit
    set slack [get_property $path slack]
    puts [format "flat_timing: %s %s crossing %s to %s hold %8.1f ps  %s to %s" $mode $corner $from $to $slack \
      [get_full_name [get_property $path startpoint]] $endpoint]
    if {$slack < 0} { set verdict FAIL }
  }
}

# Clock arrival at each reference pin of the port budgets
foreach pin [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read [open $::env(FLAT_SDC)]]]] {
  regexp {\{([^\}]+)\}} $pin -> name
  puts [format "flat_timing: %s %s reference %s arrival %.2f ps" $mode $corner $name [get_property [get_pins $name] arrival_max_rise]]
}

# Worst paths and endpoints, into the report
set report $::env(FLAT_REPORT)
report_checks -path_delay max -digits 1 -fields {slew cap fanout} > $report
report_checks -path_delay max -digits 1 -format end -group_path_count 20 >> $report
report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -digits 1 -format end -group_path_count 20 >> $report
puts "flat_timing: $mode $corner $verdict"
