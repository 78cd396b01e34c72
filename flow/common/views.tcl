# Hand-off views of a routed block at the one corner that CORNERS names
# (ORFS run step). Each corner is written in a session of its own, since with
# several corners loaded the fast view takes the slow clock-to-output.
# VIEWS_DIR: where the views go; VIEWS_SDC: the block's constraints.
# The LEF is written with the slow view.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach var {VIEWS_DIR VIEWS_SDC} {
  if {![info exists ::env($var)]} { error "views: $var is not set" }
}
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: write one corner a session, not $corner"
}
set name $::env(DESIGN_NAME)
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints without drivers, loads and derates
# A driver at the clock port would count into every arc of the model, and the
# level above applies its own loads and derates.
set views $::env(VIEWS_DIR)
file mkdir $views
set source [open $::env(VIEWS_SDC)]
set target [open $views/${name}_views.sdc w]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(set_driving_cell|set_load|set_timing_derate)\M} $line]} continue
  puts $target $line
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $views/${name}_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
puts "views: ${name}_$corner.lib written in $views"
