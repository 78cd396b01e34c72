# Hand-off views of the routed slice at the one corner that CORNERS names
# SLICE_VIEWS: where the views go

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: write one corner a session, not $corner"
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints without drivers, loads and derates
# A driver at the clock port would count into every arc of the model, and the
# top applies its own loads and derates.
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
set ::clock_tree_built 1
read_sdc $views/dct_slice_views.sdc
set_propagated_clock [all_clocks]

# Liberty of this corner, and the LEF once
write_timing_model -library_name dct_slice_$corner $views/dct_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dct_slice.lef
}
puts "views: dct_slice_$corner.lib written in $views"
