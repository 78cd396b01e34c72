# ORFS configuration of the slice after placement: clock tree, routing and finishing
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# SKIP_CTS_REPAIR_TIMING: repair runs in the post-tree hook, after the SDC has
# been read again with the built tree
export PRE_CTS_TCL = $(SLICE_FLOW)/cts.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# CTS_ARGS: the tree builder balances the clock gates, as macros with the
# insertion of their own subtrees, against a register tree of its own, and
# -balance_levels keeps the number of levels alike across gated and free
# branches. Most registers sit behind a gate, so this puts 97% of the sinks
# between 240 and 300 ps at the slow corner (be03). The stock balancing
# without -balance_levels chained 15 delay buffers ahead of every free
# register (447 ps, be01), and no balancing at all left the free registers at
# 176 to 225 ps and the gated ones at 250 to 335 ps. Buffers and clusters are
# set in cts.tcl.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels
# TNS_END_PERCENT: setup repair works on the worst tenth of the failing
# endpoints. At 100 it took six seconds an endpoint at the tree, about 40
# minutes for the 398 endpoints that failed there.
export TNS_END_PERCENT = 10
# HOLD_SLACK_MARGIN (ps): flat timing reads hold inside a block 4 to 6 ps worse
# than the block alone, and the fakeram inputs want their hold met at every
# corner. The 20 ps of placement put 3,700 scan inputs without a fault into
# repair (be03).
export HOLD_SLACK_MARGIN = 10
# SLICE_SETUP_ITERATIONS: setup repair after the tree reached -43 ps in its
# first 500 iterations and then moved around that figure for 400 more
# (be03), so it stops at 500
export SLICE_SETUP_ITERATIONS = 500
# SLICE_POST_CTS_REPAIR: 0 leaves out the post-tree repair (a quick pass)
export SLICE_POST_CTS_REPAIR ?= 1
# SLICE_SDC: SDC_FILE is unset after floorplan, and the hooks source it again
export SLICE_SDC = $(SLICE_FLOW)/dct_slice.sdc

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/post_global_route.tcl
# SKIP_INCREMENTAL_REPAIR, SLICE_GRT_REPAIR: the flow's repair at global route
# is replaced by a bounded one in the post-global-route hook. A quick pass sets
# SLICE_GRT_REPAIR = 0 as well.
export SKIP_INCREMENTAL_REPAIR = 1
export SLICE_GRT_REPAIR ?= 1
# SLICE_GRT_SETUP_ITERATIONS: none while the gate enables fail by 100 ps, which
# repair cannot mend (be03)
export SLICE_GRT_SETUP_ITERATIONS ?= 0

# Reports
# SKIP_REPORT_METRICS: the stock report after each stage took five minutes at
# the tree, so the hooks print their own slack, skew and latency instead
export SKIP_REPORT_METRICS = 1
