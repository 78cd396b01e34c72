# ORFS settings shared by dct_slice and dct_top. A level's config.mk includes
# this file after it sets DESIGN_NAME; the values below are its defaults.

# Kit and Vt
# FLOW_ROOT: the repository's root, from which every project path is given
ifndef FLOW_ROOT
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export FLOW_ROOT
# PLATFORM, PLATFORM_DIR: the run-time copy without SLVT (make_platform.sh); the stock kit is never read
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_ROOT)/build/platform/asap7
# ASAP7_USE_VT: LVT first, so that flops and clock buffers are LVT; RVT for repair
export ASAP7_USE_VT = LVT RVT

# SRAM views
# SRAM_NAMES: the kit macros that a level instantiates, read as blackboxes (ADDITIONAL_LEFS, ADDITIONAL_LIBS)
export SRAM_NAMES ?= fakeram7_256x32 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS += $(foreach sram,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS += $(foreach sram,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
# GDS_ALLOW_EMPTY: the kit's SRAMs have no layout, and the fakeregfile would stop the merge
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# SYNTH_SCRIPT: the project's script; RTL is read by read_slang in the canonicalize step
export SYNTH_SCRIPT = $(FLOW_ROOT)/flow/common/synth.tcl
export SYNTH_HDL_FRONTEND = slang
# SYNTH_SLANG_ARGS: arrays become flops, since every RAM is a macro behind a wrapper
export SYNTH_SLANG_ARGS = --no-implicit-memories
# SYNTH_HIERARCHICAL, SYNTH_MINIMUM_KEEP_SIZE: keep every module, however small
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# CORNER: synthesis maps at the slow corner
export CORNER = WC
# ADDER_MAP_FILE, SYNTH_ARGS, ABC_AREA: no ripple adder cells and ABC's delay script, for 800 MHz
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
# SYNTH_CLOCK_GATE_CELL, SYNTH_CLOCK_GATE_MIN_FLOPS: Yosys clockgate for enable groups the RTL left ungated
export SYNTH_CLOCK_GATE_CELL ?= ICGx1_ASAP7_75t_L
export SYNTH_CLOCK_GATE_MIN_FLOPS ?= 8
# RTL_CLOCK_GATE: synthesis view of the clock-gate wrapper, read in place of its RTL model
export RTL_CLOCK_GATE = $(FLOW_ROOT)/flow/common/dct_clock_gate.v
# DONT_USE_CELLS is set on make's command line by flow.mk, since the platform overwrites it

# Timing corners
# CORNERS: repair at both; SLOW_LIB_FILES and FAST_LIB_FILES hold the macros too
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Scan
# SCAN_CHAINS: chains stitched at global placement, on ports scan_in[] and scan_out[]
export SCAN_CHAINS ?= 4
# SCAN_ENABLE_PORT: the shift enable, also the test enable of every clock gate
export SCAN_ENABLE_PORT ?= scan_en
# SCAN_OUT_BUFFER, SCAN_OUT_INVERTER: drivers of scan_out, an inverter where a chain has odd length
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_OUT_INVERTER = INVx2_ASAP7_75t_L
# SCAN_CHAIN_REPORT: list of each chain's flops, written by the stitch step
export SCAN_CHAIN_REPORT = $(REPORTS_DIR)/scan_chains.txt
# SCAN_ORDER_REPORT: the chains as the post-tree hook reorders them
export SCAN_ORDER_REPORT = $(REPORTS_DIR)/scan_chains_ordered.txt
# SCAN_ORDER_FREE_LATENESS_PS, SCAN_ORDER_UM_PER_PS: the reorder's walk from
# net to net (scan_order.tcl). A step into a net clocked up to 20 ps later
# than the last keeps its hold at SS without a buffer, since an SDFHx1 takes
# 59 ps or more from clock to QN there (be06's sign-off paths) against the
# 10 ps hold margin and a short SI hold time. Beyond that each ps of
# lateness counts as 2 um of distance, a weight chosen so that a step 10 ps
# later than that is taken only where it saves 20 um of wire.
export SCAN_ORDER_FREE_LATENESS_PS ?= 20
export SCAN_ORDER_UM_PER_PS ?= 2
