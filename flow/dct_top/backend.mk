# ORFS configuration of the top after placement: clock trunk and tree, routing and finishing

# The slice abstract that the copied placement was made with
TOP_BE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export SLICE_VIEWS = $(abspath $(TOP_BE_FLOW)/../../build/dct_top_be/abstract)
include $(TOP_BE_FLOW)/config.mk

# Clock tree
# The trunk from the corner pin to the column taps and the roots of the spine's
# leaf clusters are placed by cts.tcl. The tree builder then buffers only the
# nets that cts.tcl lists in TOP_CLOCK_NETS, so it never rebuffers the trunk.
export PRE_CTS_TCL = $(TOP_BE_FLOW)/cts.tcl
export POST_CTS_TCL = $(TOP_BE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# cts.tcl appends -clk_nets with the leaf and gated nets that it finds.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
# SLICE_INSERTION_PS comes from top_backend.mk, with the seed's slice views
# TOP_POST_CTS_REPAIR: 0 leaves out the setup and hold repair after the tree
export TOP_POST_CTS_REPAIR ?= 1
# TOP_SDC_FILE is exported by config.mk, since SDC_FILE is unset after floorplan
export TNS_END_PERCENT = 10
export HOLD_SLACK_MARGIN = 10

# Global route
# The hook gives the slice master the obstructions of the routed slice's LEF
export TOP_FLOW_DIR = $(TOP_BE_FLOW)
export MACRO_OBS_LEF = $(abspath $(TOP_BE_FLOW)/../../build/dct_slice_be/views/dct_slice.lef)
export MACRO_OBS_MASTER = dct_slice
export PRE_GLOBAL_ROUTE_TCL = $(TOP_BE_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_BE_FLOW)/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR ?= 0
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
