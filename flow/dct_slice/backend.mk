# ORFS configuration of the slice after placement: clock tree, routing and finishing
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# SKIP_CTS_REPAIR_TIMING: repair runs in the post-tree hook, after the SDC has
# been read again with the built tree
export PRE_CTS_TCL = $(SLICE_FLOW)/cts.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# CTS_ARGS: no latency balancing between gated and free branches. On this
# slice it chained 15 delay buffers ahead of every free register (447 ps of
# insertion, 280 ps of skew, -337 ps WNS); without it the tree gave 85 to
# 312 ps of insertion and -122 ps WNS before repair. Buffers and clusters are
# set in cts.tcl.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay
# TNS_END_PERCENT: setup repair works on the worst tenth of the failing
# endpoints. At 100 it took six seconds an endpoint at the tree, about 40
# minutes for the 398 endpoints that failed there.
export TNS_END_PERCENT = 10
# SLICE_POST_CTS_REPAIR: 0 leaves out the post-tree repair (a quick pass)
export SLICE_POST_CTS_REPAIR ?= 1
# SLICE_SDC: SDC_FILE is unset after floorplan, and the hooks source it again
export SLICE_SDC = $(SLICE_FLOW)/dct_slice.sdc

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/post_global_route.tcl
# SKIP_INCREMENTAL_REPAIR: 1 only in a quick pass, with SLICE_POST_CTS_REPAIR
# = 0. It skips repair_design as well, which left slews up to 703 ps against
# the 320 ps limit.
export SKIP_INCREMENTAL_REPAIR ?= 0

# Reports
# SKIP_REPORT_METRICS: the stock report after each stage took five minutes at
# the tree, so the hooks print their own slack, skew and latency instead
export SKIP_REPORT_METRICS = 1
