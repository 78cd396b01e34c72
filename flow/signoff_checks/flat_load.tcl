# Flat dct_top for one corner and mode, read in sta by flat_timing.tcl and clock_insertion.tcl

proc flat_fail {message} {
  puts "$::flat_check: FAIL $message"
  exit 1
}
proc flat_step {message} {
  puts "[clock format [clock seconds] -format %T] $message"
  flush stdout
}

foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_STITCH FLAT_SDC FLAT_MODE FLAT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { flat_fail "$name not set" }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# Cells and SRAMs of the corner. The slice comes from its netlist, never from a timing model.
foreach library $::env(FLAT_LIBS) {
  if {[catch {read_liberty $library} message]} { flat_fail "read_liberty $library: $message" }
}
foreach netlist [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} { flat_fail "read_verilog $netlist: $message" }
}
if {[catch {link_design dct_top} message] || $message == 0} { flat_fail "link_design dct_top: $message" }
set slices [lsort [lmap cell [get_cells -filter "ref_name == dct_slice" *] {get_full_name $cell}]]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}} {
  flat_fail "slice copies found: $slices"
}
if {[llength [get_cells -hierarchical -filter "ref_name == dct_slice"]] != 8} { flat_fail "a slice is not linked to its netlist" }

flat_step "linked"

# Parasitics as spef_stitch.py wrote them
# A read_spef without -path replaces the network of every net that it names, down through
# the slice pins, so the top's own SPEF would cut the slice side off each boundary net.
# The stitched top SPEF holds both sides of those nets, and the slice SPEFs no longer do.
set stitch_file $::env(FLAT_STITCH)
if {[catch {open $stitch_file} channel]} { flat_fail "stitch summary: $channel" }
set top_spef ""
set slice_spefs {}
set stitched_nets ""
foreach line [split [read $channel] "\n"] {
  switch -- [lindex $line 0] {
    top_spef { set top_spef [lindex $line 1] }
    slice_spef { dict set slice_spefs [lindex $line 1] [lindex $line 2] }
    boundary_nets { set stitched_nets [lindex $line 1] }
  }
}
close $channel
if {$top_spef eq "" || ![string is integer -strict $stitched_nets]} { flat_fail "$stitch_file is incomplete" }
if {[lsort [dict keys $slice_spefs]] ne $slices} { flat_fail "$stitch_file names slices [dict keys $slice_spefs]" }

# A pin that the SPEF puts on a net where the netlist leaves it open, as in the case with
# an open slice clock pin, is reported and left to the checks. Any other warning is a name
# that the stitch wrote wrongly.
proc flat_read_spef {args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args} message]
  set messages [sta::redirect_string_end]
  if {$failed} { flat_fail "read_spef $args: $message" }
  set warnings [regexp -all -inline -line {^Warning.*$} $messages]
  set unconnected [lsearch -all -inline $warnings {* not connected to net *}]
  if {[llength $unconnected]} {
    puts "$::flat_check: read_spef $args: [llength $unconnected] pins not connected in the netlist, first: [lindex $unconnected 0]"
  }
  set others [lsearch -all -inline -not $warnings {* not connected to net *}]
  if {[llength $others]} { flat_fail "read_spef $args: [llength $others] warnings, first: [lindex $others 0]" }
}
flat_read_spef $top_spef
foreach slice $slices {
  flat_read_spef -path $slice [dict get $slice_spefs $slice]
}

flat_step "parasitics read"

# Boundary nets from the netlist: top nets with a pin beside a slice pin whose port is
# wired inside the slice. Each must be one of the stitched nets.
set boundary {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set outside [get_nets -quiet -of_objects $pin]
    set inside [get_nets -quiet [get_full_name $pin]]
    if {$outside eq "" || $inside eq "" || ![llength [get_pins -quiet -of_objects $inside]]} continue
    if {[llength [get_pins -quiet -of_objects $outside]] + [llength [get_ports -quiet -of_objects $outside]] > 1} {
      dict set boundary [get_full_name $outside] 1
    }
  }
}
puts "$::flat_check: [dict size $boundary] boundary nets in the netlist, $stitched_nets stitched"
if {[dict size $boundary] != $stitched_nets} {
  flat_fail "[dict size $boundary] boundary nets in the netlist, but $stitched_nets stitched"
}

# Constraints of the mode. Setup and hold read the SDC that top_budgets.tcl resolved on
# the top alone, whose port budgets count from the same top registers as sign-off's,
# where the slice is a macro. A mean arrival in this session would take in every slice
# register as well, which moves the budgets, and each one took minutes here. The clock
# check needs no budgets and reads the mode's own SDC as before the tree. The SDC's
# output loads come after the SPEF, so the top's SPEF is read again to time them.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 0
if {[catch {read_sdc $::env(FLAT_SDC)} message]} { flat_fail "read_sdc $::env(FLAT_SDC): $message" }
set_propagated_clock [all_clocks]
flat_step "constraints read"
flat_read_spef $top_spef

# The top's SDC never sees the SRAMs, which have only a typical view, so they get the
# slice's doubled derate here.
set sram_cells [get_lib_cells -quiet {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64}]
if {[llength $sram_cells] != 3} { flat_fail "SRAM Liberty views missing" }
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

flat_step "derates set"

# Annotation. A SPEF that was cut short or read at the wrong path leaves tens of
# thousands of drivers bare, while a whole extraction leaves a few tie and spare nets.
# A driver whose network misses some of its loads shows a net that lost one side.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp -indices {Found (\d+) partially unannotated drivers\.} $annotation partial_line partial]} {
  flat_fail "no annotation report"
}
set partial_list [string range $annotation [expr {[lindex $partial_line 1] + 1}] end]
set partial [string range $annotation {*}$partial]
set instances [llength [get_cells -hierarchical *]]
puts "$::flat_check: $mode $corner, $instances instances, $unannotated drivers without parasitics, $partial with part of their loads"
if {$unannotated > 0.02 * $instances} { flat_fail "$unannotated drivers without parasitics" }
if {$partial > 0} {
  puts [join [lrange [split [string trim $partial_list] "\n"] 0 9] "\n"]
  flat_fail "$partial drivers with parasitics to part of their loads only"
}
