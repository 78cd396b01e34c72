# dct_top: eight dct_slice copies and the spine logic between their rows

export DESIGN_NAME = dct_top
export DESIGN_NICKNAME = dct_top

# The top holds no SRAM of its own, and concatenates its flops into eight chains
export SRAM_NAMES =
export SCAN_CHAINS = 8
include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

TOP_DIR = $(FLOW_ROOT)/flow/dct_top
export NUM_CORES ?= 4

# Sources: the slice is a macro here, read from its abstract
export VERILOG_FILES ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/top/*.sv)) \
                        $(filter-out %/dct_clock_gate.sv,$(wildcard $(FLOW_ROOT)/rtl/common/*.sv)) \
                        $(RTL_CLOCK_GATE)
export SDC_FILE = $(TOP_DIR)/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export TOP_SDC_FILE = $(TOP_DIR)/func.sdc

# Slice abstract from abstract.tcl, one Liberty view a corner
export SLICE_VIEWS ?= $(FLOW_ROOT)/build/dct_top/abstract
export ADDITIONAL_LEFS += $(SLICE_VIEWS)/dct_slice.lef
export ADDITIONAL_LIBS += $(SLICE_VIEWS)/dct_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/dct_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/dct_slice_fast.lib

# Floorplan from the slice outline: four columns with 10 um channels between them and at the
# edges, and two rows with the 60 um spine between them and 10 um margins, on the site and row grid
SLICE_SIZE := $(shell awk '/^ *SIZE / {print $$2, $$4; exit}' $(SLICE_VIEWS)/dct_slice.lef 2>/dev/null)
TOP_SIZE := $(shell echo $(SLICE_SIZE) | awk 'NF == 2 {printf "%.3f %.3f", int((4 * $$1 + 50) / 0.054 + 0.999) * 0.054, int((2 * $$2 + 80) / 0.27 + 0.999) * 0.27}')
CORE_END := $(shell echo $(TOP_SIZE) | awk 'NF == 2 {printf "%.3f %.3f", $$1 - 1.08, $$2 - 1.08}')
export DIE_AREA = 0 0 $(TOP_SIZE)
export CORE_AREA = 1.080 1.080 $(CORE_END)
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export TOP_PIN_ORDER ?= $(TOP_DIR)/pin_order.txt
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/slices.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/common/scan_swap.tcl
# Every full-width rail must reach a strap over each slice column
export POST_PDN_TCL = $(TOP_DIR)/rails_check.tcl

# Power grid up to the bump mesh on M8 and M9
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# Placement and routing layers
export PLACE_DENSITY = 0.45
# Timing-driven global placement stops in its rebuffering (RSZ-2008, "wire step options
# empty") on a port buffer whose net crosses a slice, where no buffer can stand.
export GPL_TIMING_DRIVEN = 0
# The routability loop took 15 minutes on a stub of the top without settling, because the
# slices block M1 to M6 under most of its bins. The spine's routing is judged at global route.
export GPL_ROUTABILITY_DRIVEN = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/detail_place.tcl
export TNS_END_PERCENT = 100
# TOP_PLACE_SETUP_MARGIN (ps): setup margin of the repair after detailed placement, which
# works with ideal clocks. The tree costs cross-group paths their groups' spread (the spine's
# registers at 545 to 624 ps at SS) and the derates on some 350 ps of clock path below the
# trunk's last common stage, less the reconvergence credit: on tb06 the paths read 70 to
# 75 ps worse after the tree than at placement (rsp_xbar from u_slice6, link_in and req_xbar).
export TOP_PLACE_SETUP_MARGIN = 80
