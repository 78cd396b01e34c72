# Flow targets by level, included by the top Makefile

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= openroad
FLOW_THREADS = 8

# Cells that the flow never picks. The platform overwrites DONT_USE_CELLS, so
# it goes on make's command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Run-time kit
PLATFORM_COPY = $(FLOW_ROOT)/build/platform/asap7

.PHONY: platform
platform: $(PLATFORM_COPY)/config.mk

$(PLATFORM_COPY)/config.mk: $(FLOW_ROOT)/flow/common/make_platform.sh
	$(FLOW_ROOT)/flow/common/make_platform.sh $(FLOW_HOME)/platforms/asap7 $(PLATFORM_COPY)

# ORFS for one level: $(call orfs,LEVEL,TARGETS)
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_ROOT)/build/$(1) \
  NUM_CORES=$(FLOW_THREADS) \
  'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
  $(2)

# Results of one level
orfs_results = $(FLOW_ROOT)/build/$(1)/results/asap7/$(1)/base

# dct_slice
SLICE_RESULTS = $(call orfs_results,dct_slice)

.PHONY: slice-synth slice-floorplan slice-pdn slice-global-place slice-place
.PHONY: slice-place-check slice-targets slice-vt slice-clean slice-pin-order

slice-synth: platform
	$(call orfs,dct_slice,synth)

slice-floorplan: slice-synth
	$(call orfs,dct_slice,2_3_floorplan_tapcell)

slice-pdn: slice-floorplan
	$(call orfs,dct_slice,floorplan)

slice-global-place: slice-pdn
	$(call orfs,dct_slice,3_3_place_gp)
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk slice-place-check

slice-place: slice-global-place
	$(call orfs,dct_slice,place)

slice-place-check:
	$(FLOW_ROOT)/flow/common/place_check.sh dct_slice $(SLICE_RESULTS)/3_3_place_gp.odb

slice-targets:
	$(FLOW_ROOT)/flow/common/target_check.sh dct_slice $(SLICE_RESULTS)

slice-vt:
	$(FLOW_ROOT)/flow/common/vt_mix.sh $(SLICE_RESULTS)/3_place.odb

slice-clean:
	rm -rf $(FLOW_ROOT)/build/dct_slice

# Any ORFS target of a level, for work on one step: make slice-orfs-do-3_3_place_gp
slice-orfs-%:
	$(call orfs,dct_slice,$*)

# The committed pin order, generated again from the RTL port list
slice-pin-order:
	$(FLOW_ROOT)/flow/dct_slice/pin_order.py $(FLOW_ROOT)/rtl/slice/dct_slice.sv $(FLOW_ROOT)/flow/dct_slice/pin_order.txt
