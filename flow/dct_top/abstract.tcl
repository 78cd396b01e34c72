# Slice timing view for the top, of the one corner that CORNERS names (the LEF is the
# final one, made from the slice floorplan)
# SLICE_ODB: the slice database; SLICE_SDC: the slice's SDC; SLICE_VIEWS: where the views go

# With several corners loaded, every view would get the slow corner's clock-to-output
set corner $::env(CORNERS)
dict set kit_libs slow WC_NLDM_LIB_FILES
dict set kit_libs fast BC_NLDM_LIB_FILES
dict set kit_libs typical TC_NLDM_LIB_FILES
if {![dict exists $kit_libs $corner]} {
  error "abstract: write one corner a session, slow, fast or typical, not $corner"
}
define_corners $corner
foreach lib [concat $::env([dict get $kit_libs $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner $corner $lib
}
read_db $::env(SLICE_ODB)

# The slice's SDC without drivers, loads and derates. A driver at the clock port would count
# into every arc of the model, and the top applies its own loads and derates.
set views $::env(SLICE_VIEWS)
file mkdir $views
set source [open $::env(SLICE_SDC)]
set target [open $views/dct_slice_views.sdc w]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(set_driving_cell|set_load|set_timing_derate)\M} $line]} continue
  puts $target $line
}
close $source
close $target
read_sdc $views/dct_slice_views.sdc

# Placed cells give wire estimates; a floorplan alone is timed without wires
source $::env(PLATFORM_DIR)/setRC.tcl
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { set placed 1; break }
}
if {$placed} {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name dct_slice_$corner $views/dct_slice_$corner.lib
puts "abstract: [file tail $::env(SLICE_ODB)] written as the $corner view in $views"
