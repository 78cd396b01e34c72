# Port budgets of dct_top at one corner and mode, on the top with the slice as its Liberty view

proc budget_fail {message} {
  puts "flat_budgets: FAIL $message"
  exit 1
}

foreach name {FLAT_LIBS FLAT_SLICE_VIEW FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC FLAT_MODE FLAT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { budget_fail "$name not set" }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# Top alone
foreach library [concat $::env(FLAT_LIBS) $::env(FLAT_SLICE_VIEW)] {
  if {[catch {read_liberty $library} message]} { budget_fail "read_liberty $library: $message" }
}
if {[catch {read_verilog $::env(FLAT_TOP_NETLIST)} message]} { budget_fail "read_verilog: $message" }
if {[catch {link_design dct_top} message] || $message == 0} { budget_fail "link_design dct_top: $message" }
set slices [get_cells -filter "ref_name == dct_slice" *]
if {[llength $slices] != 8 || [llength [get_lib_cells */dct_slice]] != 1} {
  budget_fail "expected 8 slices on the view in $::env(FLAT_SLICE_VIEW)"
}
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} { budget_fail "read_spef: $message" }

# Constraints as sign-off reads them after the tree. The SPEF is read again for the
# SDC's output loads.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} { budget_fail "read_sdc $::env(FLAT_SDC): $message" }
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} { budget_fail "read_spef: $message" }

# Resolved constraints
# write_sdc keeps the reference pin of every input and output delay, so the flat
# session counts each budget from the same top register as this one.
if {[info exists ::env(FLAT_RESOLVED_SDC)]} {
  set resolved $::env(FLAT_RESOLVED_SDC)
  if {[catch {write_sdc -no_timestamp -digits 4 $resolved} message]} { budget_fail "write_sdc: $message" }
  set delays 0
  set referenced 0
  foreach line [split [read [open $resolved]] "\n"] {
    if {[regexp {^set_(input|output)_delay } $line]} {
      incr delays
      if {[string match "* -reference_pin *" $line]} { incr referenced }
    }
  }
  puts "flat_budgets: $mode $corner $delays port delays, $referenced with a reference pin"
  if {$referenced == 0} { budget_fail "$resolved has no port delay with a reference pin" }
}

# Slack of the top, overall and at its ports, for comparing the two SDCs
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e10 || $worst < -1e10} { budget_fail "$mode $corner: no constrained $check path" }
  set line [format "WNS %.2f TNS %.2f" [sta::time_sta_ui $worst] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  foreach {ends from to} [list inputs [all_inputs] {} outputs {} [all_outputs]] {
    set arguments [list -path_delay $side]
    if {$from ne ""} { lappend arguments -from $from }
    if {$to ne ""} { lappend arguments -to $to }
    set slacks [lmap path [find_timing_paths {*}$arguments] {get_property $path slack}]
    if {![llength $slacks]} { budget_fail "$mode $corner: no $check path at the $ends" }
    append line [format " %s %.2f" $ends [tcl::mathfunc::min {*}$slacks]]
  }
  puts "flat_budgets: $mode $corner $check $line"
}

# Clock arrival at each reference pin of the port budgets
# These are read only after the slack, because OpenSTA crashed on the first arrival
# asked for before a full timing update with the resolved shift SDC.
foreach pin [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read [open $::env(FLAT_SDC)]]]] {
  regexp {\{([^\}]+)\}} $pin -> name
  puts [format "flat_budgets: %s %s reference %s arrival %.2f ps" $mode $corner $name [get_property [get_pins $name] arrival_max_rise]]
}

puts "flat_budgets: $mode $corner done"
