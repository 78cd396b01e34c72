# ORFS configuration of the slice after placement: clock tree, routing and finishing
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# SKIP_CTS_REPAIR_TIMING: repair runs in the post-tree hook, after the SDC has
# been read again with the built tree
export PRE_CTS_TCL = $(SLICE_FLOW)/cts.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Leaf clusters (leaf_gates.tcl): every clock gate is cloned so that each
# copy drives at most SLICE_LEAF_FLOPS registers within SLICE_LEAF_SPAN_UM of
# half-perimeter, with no buffer below it, and each cluster of free registers
# gets a leaf buffer. The balanced tree of be03 put the gates up to 140 ps
# ahead of their registers and spread the registers over 117.5 to 318 ps
# (be04).
# SLICE_LEAF_GATES, SLICE_LEAF_BUFFERS: leaf cells by the most registers that
# each drives
export SLICE_LEAF_FLOPS = 16
export SLICE_LEAF_SPAN_UM = 30
export SLICE_LEAF_GATES = 6 ICGx3_ASAP7_75t_L 11 ICGx4_ASAP7_75t_L 16 ICGx5_ASAP7_75t_L
export SLICE_LEAF_BUFFERS = 6 BUFx3_ASAP7_75t_L 11 BUFx4f_ASAP7_75t_L 16 BUFx6f_ASAP7_75t_L
# Scan-enable trees of the clock gates (gate_se_tree.tcl, in the post-tree
# hook): the clones join their gate's SE net, which left up to 136 gate SE
# pins on one net, and on be07 a 64-pin part of one routed at 346 ps against
# the 320 ps slew limit. A buffer goes beside each cluster of at most
# SLICE_GATE_SE_FANOUT gates within SLICE_GATE_SE_SPAN_UM; scan_en is held in
# every sign-off mode, so the tree's delay is free, and RVT serves.
export SLICE_GATE_SE_FANOUT = 12
export SLICE_GATE_SE_SPAN_UM = 30
export SLICE_GATE_SE_BUFFER = BUFx4f_ASAP7_75t_R
# CTS_ARGS: the tree builder works on the clock port's net alone (cts.tcl
# adds -clk_nets), whose sinks are the leaf gates and leaf buffers. Of the
# settings tried on the be04 placement at the slow corner, clusters of 12
# leaves within 40 um gave registers at 189.5 to 250.0 ps; 8 within 30 um,
# 202.7 to 257.6 ps, and buffers every 120 um in place of 50, 206 to 280 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
export SLICE_TREE_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export SLICE_TREE_CLUSTER_SIZE = 12
export SLICE_TREE_CLUSTER_DIAMETER = 40
export SLICE_TREE_BUFFER_DISTANCE = 50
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
# SLICE_GRT_SETUP_ITERATIONS: none while the gate enables failed by 100 ps
# (be03); with the gates at the leaves they see their clock some 40 ps ahead
# of their registers, so repair at global route has paths it can mend
export SLICE_GRT_SETUP_ITERATIONS ?= 200
# SLICE_GRT_SLEW_MARGIN_PCT: slew grew by up to 8.7% from global to detailed
# route (be04: 21 pins over the 320 ps limit, worst 347.7 ps, after a repair
# with no margin), so repair at global route keeps 10% under the limit
export SLICE_GRT_SLEW_MARGIN_PCT = 10

# Reports
# SKIP_REPORT_METRICS: the stock report after each stage took five minutes at
# the tree, so the hooks print their own slack, skew and latency instead
export SKIP_REPORT_METRICS = 1
