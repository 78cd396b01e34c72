# Detailed-placement hook of the slice

# Setup repair at both corners on the legal placement, then legalize again.
# ORFS repairs setup only after the clock tree, which hides the slice's real
# paths until then. The margin covers what the placement estimate misses.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
utl::info FLW 941 "placement violations after setup repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
