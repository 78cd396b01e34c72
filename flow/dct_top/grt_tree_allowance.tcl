# Spine tracks held back for the clock tree in a global-route trial of a placement (TRIAL_SETTINGS)
#
# The tree and the repairs after it added about 160 tracks at the spine's
# busiest cut in tb05. An adjustment of 0.01 takes one track from every gcell
# edge of M4 and M6 over the spine, since the router rounds capacities down,
# which is about 210 tracks at a cut. With it, t05 and the flow's earlier
# settings gave 37 overflowing boxes in the spine, as tb05 did.

source [file join $::env(TOP_FLOW_DIR) geometry.tcl]

foreach layer {M4 M6} {
  set_global_routing_region_adjustment [list 1.08 $spine_bottom [expr {$die_width - 1.08}] $spine_top] \
    -layer $layer -adjustment 0.01
}
