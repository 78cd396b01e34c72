# Flat dct_top for one corner and mode, read in sta by flat_timing.tcl and clock_insertion.tcl

proc flat_fail {message} {
  puts "$::flat_check: FAIL $message"
  exit 1
}
proc flat_step {message} {
  puts "[clock format [clock seconds] -format %T] $message"
  flush stdout
}

foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_SDC FLAT_MODE FLAT_CORNER} {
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

# Parasitics of the top and of each slice copy
proc flat_read_spef {args} {
  if {[catch {read_spef {*}$args} message]} { flat_fail "read_spef $args: $message" }
}
flat_read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  flat_read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

flat_step "parasitics read"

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
flat_read_spef $::env(FLAT_TOP_SPEF)

# The top's SDC never sees the SRAMs, which have only a typical view, so they get the
# slice's doubled derate here.
set sram_cells [get_lib_cells -quiet {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64}]
if {[llength $sram_cells] != 3} { flat_fail "SRAM Liberty views missing" }
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

flat_step "derates set"

# Annotation. A SPEF that was cut short or read at the wrong path leaves tens of
# thousands of drivers bare, while a whole extraction leaves a few tie and spare nets.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  flat_fail "no annotation report"
}
set instances [llength [get_cells -hierarchical *]]
puts "$::flat_check: $mode $corner, $instances instances, $unannotated drivers without parasitics"
if {$unannotated > 0.02 * $instances} { flat_fail "$unannotated drivers without parasitics" }
