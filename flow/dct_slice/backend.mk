# ORFS configuration of the slice after placement: clock tree, routing and finishing
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# SKIP_CTS_REPAIR_TIMING: repair runs in the post-tree hook, after the SDC has
# been read again with the built tree
export PRE_CTS_TCL = $(SLICE_FLOW)/cts.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLICE_SDC: SDC_FILE is unset after floorplan, and the hooks source it again
export SLICE_SDC = $(SLICE_FLOW)/dct_slice.sdc

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_route.tcl

# Finishing
# SKIP_REPORT_METRICS is left at 0, since the run records quote its reports
