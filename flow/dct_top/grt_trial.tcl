# Global-route trial of a placed top with the flow's global-route hook, run
# through ORFS's 'run' target with backend.mk as the design configuration
# TRIAL_ODB, TRIAL_SDC: the placed database and its constraints
# TRIAL_ITERATIONS: rounds of extra iterations, in place of the flow's GLOBAL_ROUTE_ARGS
# TRIAL_SETTINGS: optional Tcl file sourced after the hook, with the settings under trial
# TRIAL_PIN_ACCESS: 1 runs pin access first, as the flow does
# TRIAL_GUIDES: optional route guides to write

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_ODB)
# The constraints make the clock nets known, which the hook keeps on M5 to M7
read_sdc $::env(TRIAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Flow's hook, then the settings under trial
source $::env(TOP_FLOW_DIR)/global_route.tcl
if {[env_var_exists_and_non_empty TRIAL_SETTINGS]} {
  source $::env(TRIAL_SETTINGS)
}

if {[env_var_equals TRIAL_PIN_ACCESS 1]} {
  pin_access
}

# Route
set start [clock seconds]
global_route -congestion_iterations $::env(TRIAL_ITERATIONS) -congestion_report_iter_step 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/grt_trial_congestion.rpt
utl::info FLW 987 [format "grt trial: global route took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

report_wire_length -net * -global_route -summary
if {[env_var_exists_and_non_empty TRIAL_GUIDES]} {
  write_guides $::env(TRIAL_GUIDES)
}
