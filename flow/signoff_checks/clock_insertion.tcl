# core_clk insertion delay and skew of the flat dct_top at one corner and mode
set ::flat_check clock_insertion_skew
source [file join [file dirname [info script]] flat_load.tcl]
set insertion_limit 595.0
set skew_limit 100.0

# Sinks: every register clock pin and every SRAM clock pin, at both levels. Clock gates
# are nodes of the tree, and apb_clk registers are left out.
set clock [get_clocks core_clk]
if {$clock eq ""} { flat_fail "no clock core_clk in $::env(FLAT_SDC)" }
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {clk wclk rclk}} { dict set sinks [get_full_name $pin] $pin }
  }
}
flat_step "[dict size $sinks] sinks"
set srams [llength [get_cells -hierarchical -filter "ref_name =~ fake*"]]
if {$srams != 72} { flat_fail "found $srams SRAMs, expected 72" }

# Insertion of each sink is its late arrival of the rising core_clk edge from the
# corner pin, with the SDC's derates. Skew is the spread of those arrivals.
set arrivals {}
set unclocked 0
set unreached 0
dict for {name pin} $sinks {
  set domains [lmap domain [get_property $pin clocks] {get_name $domain}]
  if {"core_clk" ni $domains} {
    if {![llength $domains]} { incr unclocked }
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} { flat_fail "no arrival at $name" }
  if {abs($arrival) > 1e9} {
    if {!$unreached} { puts "clock_insertion_skew: $mode $corner no rising core_clk edge at $name" }
    incr unreached
    continue
  }
  lappend arrivals [list $name $arrival]
}
if {$unclocked} { flat_fail "$unclocked register clock pins get no clock" }
if {$unreached} { flat_fail "$unreached core_clk sinks get no rising edge" }
if {[llength $arrivals] < 8 * 7000} { flat_fail "only [llength $arrivals] core_clk sinks found" }
flat_step "arrivals read"
set arrivals [lsort -real -index 1 $arrivals]
set earliest [lindex $arrivals 0 1]
set latest [lindex $arrivals end 1]
set skew [expr {$latest - $earliest}]

puts "Latest sinks"
foreach sink [lrange [lreverse $arrivals] 0 9] { puts [format "  %8.1f ps  %s" [lindex $sink 1] [lindex $sink 0]] }
puts "Earliest sinks"
foreach sink [lrange $arrivals 0 9] { puts [format "  %8.1f ps  %s" [lindex $sink 1] [lindex $sink 0]] }

# Arrival spread of each level, to show where the skew comes from
foreach level {top slice} {
  set times [lmap sink $arrivals {
    if {[string match u_slice* [lindex $sink 0]] != ($level eq "slice")} continue
    lindex $sink 1
  }]
  if {[llength $times]} {
    puts [format "  %-5s %6d sinks, %6.1f to %6.1f ps" $level [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

set verdict PASS
puts [format "clock_insertion_skew: %-5s %-4s %d sinks, insertion %.1f to %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
  $mode $corner [llength $arrivals] $earliest $latest $insertion_limit $skew $skew_limit]
if {$latest > $insertion_limit} {
  puts "clock_insertion_skew: $mode $corner insertion over the limit by [format %.1f [expr {$latest - $insertion_limit}]] ps"
  set verdict FAIL
}
if {$skew > $skew_limit} {
  puts "clock_insertion_skew: $mode $corner skew over the limit by [format %.1f [expr {$skew - $skew_limit}]] ps"
  set verdict FAIL
}

# Clock-path slew, judged only where the SDC limits it (set_max_transition -clock_path)
set sdc_text [read [open $::env(FLAT_SDC)]]
set slew_limit ""
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_max_transition\s+(?:.*\s)?-clock_path\s} $line] && [regexp {\s([0-9.]+)\s} " $line " -> value]} {
    set slew_limit $value
  }
}

# Every pin of the tree, walked back from the sinks through wires and cell arcs
set visited {}
set front [dict values $sinks]
set tree_pins 0
set worst_slew 0.0
set worst_pin ""
set over {}
while {[llength $front]} {
  set next {}
  foreach pin $front {
    set name [get_full_name $pin]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    set domains [lmap domain [get_property $pin clocks] {get_name $domain}]
    if {"core_clk" ni $domains} continue
    incr tree_pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
    if {$slew_limit ne "" && $slew > $slew_limit} { lappend over [list $name $slew] }
    foreach vertex [$pin vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {wire combinational}} { lappend next [$edge from_pin] }
      }
      $edges finish
    }
  }
  set front $next
}
puts [format "clock_insertion_skew: %-5s %-4s %d clock-tree pins, worst slew %.1f ps at %s" $mode $corner $tree_pins $worst_slew $worst_pin]
if {$slew_limit eq ""} {
  puts "clock_insertion_skew: $mode $corner the SDC sets no clock-path slew limit, so slew is not judged"
} elseif {[llength $over]} {
  foreach pin [lrange [lsort -real -decreasing -index 1 $over] 0 9] { puts [format "  %8.1f ps  %s" [lindex $pin 1] [lindex $pin 0]] }
  puts "clock_insertion_skew: $mode $corner [llength $over] clock-tree pins over the $slew_limit ps slew limit"
  set verdict FAIL
}
puts "clock_insertion_skew: $mode $corner $verdict"
