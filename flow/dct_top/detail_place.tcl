# Detailed-placement hook of the top

# Setup repair at both corners on the legal placement, then legalize again. ORFS repairs
# setup only after the clock tree, which would hide the spine's long trunks until then.
# The margin (TOP_PLACE_SETUP_MARGIN, config.mk) stands for what the tree takes.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(TOP_PLACE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
utl::info FLW 951 "placement violations after setup repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
