# Post-global-route hook of the top: slack, latency and checks at both corners

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
