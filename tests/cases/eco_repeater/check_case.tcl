# Runs the ECO's repeater procedures (flow/common/eco_repeaters.tcl) on a case DEF whose
# repeater is eco_split_0, driven by driver and loading load.
# openroad -exit -no_init check_case.tcl, with CASE_DEF, CASE_TECH_LEF, CASE_CELL_LEF and
# CASE_FLOW_ROOT set. With CASE_KEEPOUT_UM (x1 y1 x2 y2) it first looks for a repeater's
# place off that box as the ECO does (eco_repeater_find: between 30% and 70% of the straight
# path from driver to load, else beside the path's middle), and fails where there is none;
# then it checks the repeater with the ECO's share of 0.2.
foreach var {CASE_DEF CASE_TECH_LEF CASE_CELL_LEF CASE_FLOW_ROOT} {
  if {![info exists ::env($var)]} { error "eco_repeater case: $var is not set" }
}
read_lef $::env(CASE_TECH_LEF)
read_lef $::env(CASE_CELL_LEF)
read_def $::env(CASE_DEF)
source $::env(CASE_FLOW_ROOT)/flow/common/eco_repeaters.tcl
set block [ord::get_db_block]
if {[info exists ::env(CASE_KEEPOUT_UM)]} {
  set dbu [$block getDbUnitsPerMicron]
  set box [lmap value $::env(CASE_KEEPOUT_UM) { expr {round($value * $dbu)} }]
  set points [eco_repeater_line_points [eco_repeater_centre [$block findInst driver]] \
    [eco_repeater_centre [$block findInst load]] $dbu]
  set stand [eco_repeater_find $points [eco_repeater_centre [$block findInst driver]] \
    [eco_repeater_centre [$block findInst load]] [$block getDieArea] [list $box] $dbu]
  if {[llength $stand] == 0} { error "eco_repeater case: no free point on the way or beside its middle" }
  puts [format "eco_repeater case: free point at (%.1f, %.1f) um, %.0f%% of the way, %s" \
    [expr {[lindex $stand 0] / double($dbu)}] [expr {[lindex $stand 1] / double($dbu)}] \
    [expr {100.0 * [lindex $stand 2]}] [lindex $stand 3]]
}
eco_repeater_check $block {eco_split_0} 0.2
