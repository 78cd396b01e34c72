# ORFS configuration of the slice
export DESIGN_NAME = dct_slice
export DESIGN_NICKNAME = dct_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk
SLICE_FLOW = $(FLOW_ROOT)/flow/dct_slice

# Synthesis
export VERILOG_FILES ?= $(filter-out %/dct_clock_gate.sv,$(wildcard $(FLOW_ROOT)/rtl/common/*.sv)) \
                        $(wildcard $(FLOW_ROOT)/rtl/slice/*.sv) \
                        $(RTL_CLOCK_GATE)
export SDC_FILE = $(SLICE_FLOW)/dct_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Floorplan
# The first synthesis of the slice, with scan flops, placed 10,779 um2 of cells
# and SRAMs (4,494 um2 of them SRAMs). At 54% that needs a core of 19,960 um2,
# which at the plan's aspect ratio of 1.24 is 157.09 x 127.17 um (2,909 sites
# by 471 rows). The die adds 1.08 um at the east and west edges and 2.16 um
# at the north and south, where the SRAM rows start on the 2.16 um grid.
export DIE_AREA = 0 0 159.246 131.49
export CORE_AREA = 1.08 2.16 158.166 129.33
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL = $(SLICE_FLOW)/pins.tcl
export SLICE_PIN_ORDER = $(SLICE_FLOW)/pin_order.txt
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/detail_place.tcl
# PLACE_SETUP_MARGIN (ps): global routing reads 40 to 45 ps worse than placement (r05 to r07)
export PLACE_SETUP_MARGIN = 70
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
