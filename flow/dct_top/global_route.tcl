# Global-route hook of the top

# Slice obstructions of the routed slice
source $::env(TOP_FLOW_DIR)/macro_obs.tcl

# Layer capacity
# With the platform's flat 0.25 the first pass of tb03's detailed route met
# 33,449 violations, two thirds of them on M2 (9,024 end-of-line keep-outs,
# 3,915 rechecks, 3,149 shorts), and took 77 of its 320 minutes. The slice met
# the same on M2 until its global route moved wires upward (be02), so the top
# now leaves M2 and M3 more of their tracks for pin access too.
# M4 and M6 hold no cell pins, and with M2 they are the spine's only
# horizontal layers. Every trunk crosses the spine's M5 strap columns, whose
# rail vias put an M4 pad in each row, and at the response crossbar tb05's
# global route overflowed in those columns (40 of its 42 boxes in the spine,
# 88 overflows on M6, where the clock tree runs). They keep less in reserve.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15

# Clock nets on M6 and M7
# The router has no layer range for one net, only one for every clock net
# that drives no register, so the trunk runs up the margin on M7 and along the
# spine on M6, and the group trees above their leaves go with it. The taps'
# nets to the slice pins drive register clock pins in the router's eyes and
# take the signal layers.
set_routing_layers -clock M6-M7
set_wire_rc -clock -layers {M5 M6 M7}

# Repair at global route, capped as after the tree
# The flow's helper repairs setup and hold together without a limit, and hold
# repair after the tree stopped gaining after 2,000 iterations while it kept
# adding buffers, and -max_iterations does not bound it. The global-route
# step calls this in its place. Setup is repaired to TOP_GRT_SETUP_MARGIN
# (backend.mk), the loss measured from global to detailed route.
proc ::repair_timing_helper {args} {
  repair_timing -setup -setup_margin $::env(TOP_GRT_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -max_iterations 200 -verbose
  top_capped_hold_repair 1
}

# Hold repair up to a share of the instances in buffers. Reaching the cap is
# an error of the resizer (RSZ-0060), which here only ends the repair.
proc ::top_capped_hold_repair {percent} {
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $percent -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    utl::warn FLW 976 "hold repair stopped at its cap of $percent% of the instances in buffers"
  }
}

# Incremental routes with the overflow that the first route leaves
# The first route may end with overflow (GLOBAL_ROUTE_ARGS has
# -allow_congestion), but the flow's incremental routes after each repair
# take no such flag, and on tb07 the first of them stopped the step on the
# 94 overflows that the first route had left (GRT-0116), after an hour of
# repair. Each -end_incremental call gets -allow_congestion here; the
# overflow that stands is reported with the step, and detailed routing is
# judged on it.
if {[info commands ::top_global_route_stock] eq ""} {
  rename ::global_route ::top_global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::top_global_route_stock {*}$args]
  }
}
