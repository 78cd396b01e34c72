# Post-global-route hook of the slice: bounded repair, then slack, skew and latency at both corners

# Repair at global route
# The flow's own repair at this stage ran 500 iterations between -81 and
# -106 ps without settling (be03), so the slice skips it (SKIP_INCREMENTAL_REPAIR)
# and repairs here: slew and capacitance, setup only for the iterations that
# SLICE_GRT_SETUP_ITERATIONS allows, then hold.
estimate_parasitics -global_routing
if {$::env(SLICE_GRT_REPAIR)} {
  global_route -start_incremental
  repair_design -slew_margin $::env(SLICE_GRT_SLEW_MARGIN_PCT) -cap_margin $::env(SLICE_GRT_SLEW_MARGIN_PCT) -verbose
  if {$::env(SLICE_GRT_SETUP_ITERATIONS) > 0} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
      -max_iterations $::env(SLICE_GRT_SETUP_ITERATIONS) -verbose
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  estimate_parasitics -global_routing
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
