# ORFS configuration of the top after placement: clock trunk and tree, routing and finishing

# The slice abstract that the copied placement was made with, in the back
# end's own area (top_backend.mk gives WORK_HOME), so that a back end in
# another area reads its own seed's views
TOP_BE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export SLICE_VIEWS = $(abspath $(WORK_HOME)/abstract)
include $(TOP_BE_FLOW)/config.mk

# Clock tree
# The trunk from the corner pin to the column taps and the roots of the
# spine's groups are placed by cts.tcl. The tree builder then buffers only the
# nets that cts.tcl lists, so it never rebuffers the trunk.
export PRE_CTS_TCL = $(TOP_BE_FLOW)/cts.tcl
export POST_CTS_TCL = $(TOP_BE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# cts.tcl appends -clk_nets with the group roots and apb_clk.
# -apply_ndr none: the tree builder's own rule on its upper nets (66 nets in
# tb06) made global route drop rules round after round (GRT-0273); a trial on
# tb06 with no rule on any clock net ended its first round with 91 overflows,
# none over 1 a gcell, where the one with the rules had not settled.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
# Leaf clusters (flow/common/leaf_gates.tcl), as in the slice: each clock
# gate copy drives at most TOP_LEAF_FLOPS registers within TOP_LEAF_SPAN_UM
# of half-perimeter, and each cluster of free registers gets a leaf buffer.
# TOP_LEAF_GATES, TOP_LEAF_BUFFERS: leaf cells by the most registers that
# each drives
export TOP_LEAF_FLOPS = 16
export TOP_LEAF_SPAN_UM = 30
export TOP_LEAF_GATES = 6 ICGx3_ASAP7_75t_L 11 ICGx4_ASAP7_75t_L 16 ICGx5_ASAP7_75t_L
export TOP_LEAF_BUFFERS = 6 BUFx3_ASAP7_75t_L 11 BUFx4f_ASAP7_75t_L 16 BUFx6f_ASAP7_75t_L
# Group trees, with the slice tree's cells and clusters, so that a group's
# registers track the slices' across corners
export TOP_TREE_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export TOP_TREE_CLUSTER_SIZE = 12
export TOP_TREE_CLUSTER_DIAMETER = 40
export TOP_TREE_BUFFER_DISTANCE = 50
# TOP_TRUNK_WIRE_RC: horizontal and vertical resistance (kohm/um) and
# capacitance (fF/um) of the trunk's wires, M6 and M7 at double spacing, in
# the estimates after the tree. The resistance is the layers' own. The
# capacitance is what tb04's extraction gave the tree builder's double-spaced
# nets on M6 in the spine (0.108 to 0.150 fF/um), where minimum spacing gave
# 0.16 to 0.18. Empty leaves the platform's clock wire on the trunk too.
export TOP_TRUNK_WIRE_RC ?= 0.0119 0.13 0.0125 0.13
# TOP_ROOT_PAIR: 1 puts two more INVx13 at the corner pin. The design plan
# set them to lift the registers into the insertion window from below, with
# a trunk of about 300 ps. The trunk as built reaches the slice pins at 399.4
# to 405.5 ps at SS with the pair (its first build on t05, placement
# estimates), of which the pair and the port's drive take 65.7 ps, and puts
# the latest register at 642.5 ps against the specification's 595 ps, so
# the pair is left out.
export TOP_ROOT_PAIR ?= 0
# Scan-enable trees of the clock gates (flow/common/gate_se_tree.tcl, in the
# post-tree hook), as in the slice: on tb08's global route, 23 SE pins of the
# command merge's gate clones read 320.1 to 323.9 ps against the 320 ps slew
# limit, on nets that the clones had joined after the placement's repair.
export TOP_GATE_SE_FANOUT = 12
export TOP_GATE_SE_SPAN_UM = 30
export TOP_GATE_SE_BUFFER = BUFx4f_ASAP7_75t_R
# Output-port buffers (port_buffers.tcl, in the post-tree hook): the resizer
# does not repair slew at output ports, and on tb08's placement scan_out[7]
# stood 543 um from its inverter at 1,580.6 ps after a repair_design run.
# tb10's scan_out[1], 55 um from the stitch's INVx2, read 339.9 ps at global
# route; the 47 functional ports whose BUFx2 stands 20 to 60 um away read
# under the limit, so their threshold stays, and the scan outputs, driven by
# the stitch's INVx2, get theirs from 20 um (TOP_PORT_BUFFER_SCAN_UM).
export TOP_PORT_BUFFER_UM = 60
export TOP_PORT_BUFFER_SCAN_UM = 20
export TOP_PORT_BUFFER = BUFx4f_ASAP7_75t_R
# Input ports whose first cell stands over TOP_PORT_BUFFER_UM from the pin get
# their buffer beside the pin (port_buffers.tcl), all but the clocks and the
# static test inputs, whose nets the tree and the scan-enable trees build
export TOP_PORT_BUFFER_INPUT_SKIP = core_clk apb_clk scan_en test_mode
# Delay chains ahead of the reset synchronizers' reset pins, built in the
# post-tree hook (eco_reset_delay.tcl; the reasons and sizes stand with the
# routed ECO's settings in flow/top_backend.mk, which uses the same values)
export TOP_RESET_DELAY_CELL = BUFx2_ASAP7_75t_R
export TOP_RESET_DELAY_STAGES = 4
export TOP_RESET_DELAY_MASTER = DFFASRHQNx1_ASAP7_75t_L
# TOP_GROUP_LEAVES: the most leaves under one group root
export TOP_GROUP_LEAVES = 40
# TOP_PORT_SKIP: ports whose registers are not port registers. The scan
# ports reach nearly every register, the resets only their synchronizers.
export TOP_PORT_SKIP = scan_en test_mode scan_in* scan_out* core_rst_n apb_rst_n
# SLICE_INSERTION_PS comes from top_backend.mk, with the seed's slice views
# TOP_SPINE_TARGET_OFFSET_PS: the spine's registers are balanced to the
# slice pins plus SLICE_INSERTION_PS plus this. On tb08, balanced with no
# offset (spine registers 546.6 to 586.8 ps against 570.2 at the tree's
# estimates), the routed block read the slices' registers at 497.7 to
# 583.1 ps and the top's at 554.3 to 624.5 ps (own clock check, SS, 5% OCV;
# 358.5 to 424.3 and 395.5 to 442.1 ps at FF): the top's came about 48 ps
# late against the slices', and the latest 29.5 ps over 595 ps, while the
# spine's registers came near their estimate. The trunk's routed RC is near
# its estimate (clk_trunk_1_net: 10.0 fF and 1,250 ohm over about 85 um), so
# the slices' registers come earlier in the block than the slice's own clock
# report (SLICE_INSERTION_PS) puts them; which part of that is the pin's
# drive and which the report was not taken apart. The offset takes it as
# measured, and the flow's top-to-slice timing keeps the views' 214 ps.
export TOP_SPINE_TARGET_OFFSET_PS ?= -45
# TOP_POST_CTS_REPAIR: 0 leaves out the setup and hold repair after the tree
export TOP_POST_CTS_REPAIR ?= 1
# TOP_SDC_FILE is exported by config.mk, since SDC_FILE is unset after floorplan
export TNS_END_PERCENT = 10
# HOLD_SLACK_MARGIN: tb12 met hold at global route with +9.7 ps and its routed
# base missed by 2.2 ps at FF (req1_flit into link 1's pin registers), a loss
# of 11.9 ps from global to detailed route. tb13 tried 15 ps: the tree step's
# hold repair then found 1,858 endpoints inside the margin (worst -49.2 ps at
# FF, between groups of spine_east_1 on the column 1 source and on channel
# 2's, whose delay chains shrink more than the trunk from SS to FF) and
# stopped at its cap of 4% of the instances in buffers (2,754) with -33.8 ps
# left, so the margin stays at 10 ps.
export HOLD_SLACK_MARGIN = 10

# Global route
# The hook gives the slice master any obstruction of the final slice LEF that
# it lacks; a top placed with that LEF (t05 on) lacks none
export TOP_FLOW_DIR = $(TOP_BE_FLOW)
export MACRO_OBS_LEF = $(abspath $(TOP_BE_FLOW)/../../build/dct_slice/abstract_final/dct_slice.lef)
export MACRO_OBS_MASTER = dct_slice
export PRE_GLOBAL_ROUTE_TCL = $(TOP_BE_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_BE_FLOW)/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR ?= 0
# TOP_GRT_SETUP_MARGIN (ps): setup repair at global route works to this
# margin. Both routed tops lost setup between global and detailed route on
# the response crossbar's long nets: tb08 from -5.0 to -60.1 ps (sign-off)
# and tb09 from -14.3 to -54.0 ps (the flow's timer with the final slice
# views), after repairs to a margin of 0.
export TOP_GRT_SETUP_MARGIN = 50
# SLEW_MARGIN, CAP_MARGIN (percent): the flow's repair at global route worked
# to the limit itself, and its own buffers' nets, routed only afterwards,
# left 2 pins of the command merge at 324.3 and 465.6 ps on tb08's estimate;
# the slice's slew grew by up to 8.7% from global to detailed route (be04).
# At 10% tb12's routed base still had 314 pins over the limit at SS (worst
# 457.9 ps) and 4 over the capacitance limit, which only the routed ECO, none
# of which has finished since tb09, would mend; 20% now.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# SKIP_ANTENNA_REPAIR: the kit has no antenna rules (sign-off's antenna check
# does not apply) and no diode cell (GRT-0246). tb08's step failed right
# after the antenna repair, when estimate_parasitics -global_routing found no
# routes (EST-0005), with the first route's overflow standing; the repair
# had found 0 violations.
export SKIP_ANTENNA_REPAIR = 1
# GLOBAL_ROUTE_ARGS: a trial on the placement spent 40 minutes in 50 rounds
# against 22 overflows at the lower slices' pin edges. Fewer rounds are
# allowed, and what is left goes to the detailed router, which reaches the
# pins by their own access points.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose

# Detailed route
# SKIP_ANTENNA_REPAIR_POST_DRT: every antenna round after detailed routing
# runs the router again, so diodes go in at global route only
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 30

# Finishing
# The merge takes each slice from the final slice GDS among its views (make slice-views)
export ADDITIONAL_GDS = $(abspath $(TOP_BE_FLOW)/../../build/dct_slice_be/views/dct_slice.gds)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_BE_FLOW)/final_report.tcl

# Reports
export SKIP_REPORT_METRICS = 1
