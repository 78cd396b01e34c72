# Slice flow after placement, included by the top Makefile after flow.mk

BACKEND_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef FLOW_DONT_USE
include $(BACKEND_ROOT)/flow/flow.mk
endif

# The back end works in a copy of the placed slice, so that placement runs
# and back-end runs never share a directory. Thread count is pinned so that
# runs repeat.
SLICE_BE_HOME = $(BACKEND_ROOT)/build/dct_slice_be
SLICE_BE_RESULTS = $(SLICE_BE_HOME)/results/asap7/dct_slice/base
SLICE_BE_REPORTS = $(SLICE_BE_HOME)/reports/asap7/dct_slice/base
SLICE_BE_THREADS = 8
SLICE_BE_CONFIG = $(BACKEND_ROOT)/flow/dct_slice/backend.mk
SLICE_BE_HOOKS = $(SLICE_BE_CONFIG) $(BACKEND_ROOT)/flow/dct_slice/cts.tcl $(BACKEND_ROOT)/flow/common/leaf_gates.tcl \
  $(BACKEND_ROOT)/flow/dct_slice/post_cts.tcl $(BACKEND_ROOT)/flow/common/gate_se_tree.tcl \
  $(BACKEND_ROOT)/flow/common/scan_order.tcl \
  $(BACKEND_ROOT)/flow/dct_slice/dct_slice.sdc
SIGNOFF_CHECKS = $(BACKEND_ROOT)/flow/signoff_checks

# A quick pass to GDS, with no repair after the tree or at global route:
#   make slice-final SLICE_POST_CTS_REPAIR=0 SKIP_INCREMENTAL_REPAIR=1

# ORFS on the back-end copy: $(call slice_be,TARGETS)
slice_be = $(call slice_be_n,$(1),$(SLICE_BE_THREADS))
slice_be_n = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_BE_CONFIG) \
  WORK_HOME=$(SLICE_BE_HOME) \
  NUM_CORES=$(2) \
  'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
  $(1)

.PHONY: slice-be-seed slice-cts slice-grt slice-route slice-final slice-views
.PHONY: slice-scan-shift slice-be-vt slice-picture slice-be-clean slice-eco

# Seed: results, logs, reports and objects through 3_place. While the
# placement runs again, its results are missing and the copy stands.
# From an empty build/ the placement is made first.
$(SLICE_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory -C $(FLOW_ROOT) slice-place

$(SLICE_BE_RESULTS)/3_place.odb: $(wildcard $(SLICE_RESULTS)/3_place.odb) | $(SLICE_RESULTS)/3_place.odb
	test -f $(SLICE_RESULTS)/3_place.odb
	rm -rf $(SLICE_BE_HOME)/results $(SLICE_BE_HOME)/logs $(SLICE_BE_HOME)/reports $(SLICE_BE_HOME)/objects
	for area in results logs reports objects; do \
	  mkdir -p $(SLICE_BE_HOME)/$$area/asap7/dct_slice/base && \
	  cp -a $(FLOW_ROOT)/build/dct_slice/$$area/asap7/dct_slice/base/. $(SLICE_BE_HOME)/$$area/asap7/dct_slice/base/ && \
	  rm -f $(SLICE_BE_HOME)/$$area/asap7/dct_slice/base/[456]_* || exit 1; \
	done

slice-be-seed: $(SLICE_BE_RESULTS)/3_place.odb

# Clock tree, with timing repair in the post-tree hook
$(SLICE_BE_RESULTS)/4_cts.odb: $(SLICE_BE_RESULTS)/3_place.odb $(SLICE_BE_HOOKS)
	$(call slice_be,do-cts)

slice-cts: $(SLICE_BE_RESULTS)/4_cts.odb

# Global route, judged on its own before detailed routing starts
$(SLICE_BE_RESULTS)/5_1_grt.odb: $(SLICE_BE_RESULTS)/4_cts.odb $(BACKEND_ROOT)/flow/dct_slice/global_route.tcl \
  $(BACKEND_ROOT)/flow/dct_slice/post_global_route.tcl
	$(call slice_be,do-5_1_grt)

slice-grt: $(SLICE_BE_RESULTS)/5_1_grt.odb

# Detailed route and filler cells
$(SLICE_BE_RESULTS)/5_route.odb: $(SLICE_BE_RESULTS)/5_1_grt.odb
	$(call slice_be,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

slice-route: $(SLICE_BE_RESULTS)/5_route.odb

# Final report, database and GDS
$(SLICE_BE_RESULTS)/6_final.odb: $(SLICE_BE_RESULTS)/5_route.odb
	$(call slice_be,do-finish)

$(SLICE_BE_RESULTS)/6_final.gds: $(SLICE_BE_RESULTS)/6_final.odb
	$(call slice_be,do-gds)

# Timing ECO on the routed slice, in a flow variant of its own: setup repair
# by Vt swaps only and LVT drivers for nets over the slew target, on the
# extracted database, so that placement and routing stay as they are (eco.tcl,
# eco_apply.tcl); then slew repair that places and routes only what it
# changes (eco_route.tcl); then the flow's final report and GDS. Its results
# are the slice's final views.
SLICE_ECO_VARIANT = eco
SLICE_ECO_RESULTS = $(SLICE_BE_HOME)/results/asap7/dct_slice/$(SLICE_ECO_VARIANT)
SLICE_ECO_REPORTS = $(SLICE_BE_HOME)/reports/asap7/dct_slice/$(SLICE_ECO_VARIANT)
SLICE_ECO_THREADS = 4
# ECO_SETUP_MARGIN (ps): nets that a swap touches are estimated from the
# global route. At 10 ps the ECO's worst path (+10.8 ps) read -0.02 ps at
# sign-off (be05)
ECO_SETUP_MARGIN = 20
ECO_SETUP_ITERATIONS = 2000
# ECO_SLEW_TARGET_PS: 20 ps under the 320 ps limit
ECO_SLEW_TARGET_PS = 300
# ECO_HOLD_MARGIN (ps): hold by swaps to RVT up to this slack. The ECO session
# read be08's one hold miss at -1.5 ps, as sign-off did (-1.49 ps).
# ECO_HOLD_SETUP_ROOM (ps): the setup slack that a swapped cell's output must
# keep beforehand; ECO_HOLD_ROUNDS: rounds of one swap per failing endpoint
ECO_HOLD_MARGIN = 3
ECO_HOLD_SETUP_ROOM = 30
ECO_HOLD_ROUNDS = 20
slice_eco = $(call slice_be_n,FLOW_VARIANT=$(SLICE_ECO_VARIANT) $(1),$(SLICE_ECO_THREADS))

SLICE_ECO_SWAPS = $(SLICE_ECO_REPORTS)/eco_swaps.txt

# The settings, kept in a file that changes only with them, so that a new
# margin runs the ECO again
SLICE_ECO_SETTINGS = $(SLICE_ECO_REPORTS)/eco_settings.txt
SLICE_ECO_VALUES = margin $(ECO_SETUP_MARGIN) iterations $(ECO_SETUP_ITERATIONS) slew $(ECO_SLEW_TARGET_PS) \
  hold $(ECO_HOLD_MARGIN) $(ECO_HOLD_SETUP_ROOM) $(ECO_HOLD_ROUNDS)
.PHONY: slice-eco-settings
slice-eco-settings:
	mkdir -p $(SLICE_ECO_REPORTS)
	echo '$(SLICE_ECO_VALUES)' | cmp -s - $(SLICE_ECO_SETTINGS) || echo '$(SLICE_ECO_VALUES)' > $(SLICE_ECO_SETTINGS)
$(SLICE_ECO_SETTINGS): slice-eco-settings
# ECO_SLEW_MARGIN_PCT: repair_design's slew margin, 6% or some 20 ps under
# the 320 ps limit, which the swaps' drivers missed by up to 4.2 ps (be05)
ECO_SLEW_MARGIN_PCT = 6
SLICE_ECO_ROUTE_SETTINGS = $(SLICE_ECO_REPORTS)/eco_route_settings.txt
SLICE_ECO_ROUTE_VALUES = route $(SLICE_ECO_ROUTE) slew_margin_pct $(ECO_SLEW_MARGIN_PCT) access_halo_um $(ECO_ACCESS_HALO_UM) retries $(ECO_ACCESS_RETRIES) \
  split $(ECO_SPLIT_SLEW_PS) $(ECO_SPLIT_LOADS) $(ECO_SPLIT_BUFFER_CELL)
.PHONY: slice-eco-route-settings
slice-eco-route-settings:
	mkdir -p $(SLICE_ECO_REPORTS)
	echo '$(SLICE_ECO_ROUTE_VALUES)' | cmp -s - $(SLICE_ECO_ROUTE_SETTINGS) || echo '$(SLICE_ECO_ROUTE_VALUES)' > $(SLICE_ECO_ROUTE_SETTINGS)
$(SLICE_ECO_ROUTE_SETTINGS): slice-eco-route-settings

$(SLICE_ECO_RESULTS)/6_0_swapped.odb: $(SLICE_BE_RESULTS)/6_final.odb $(BACKEND_ROOT)/flow/dct_slice/eco.tcl \
  $(BACKEND_ROOT)/flow/dct_slice/eco_apply.tcl $(SLICE_ECO_SETTINGS)
	rm -f $(SLICE_ECO_RESULTS)/6_* $(SLICE_ECO_SWAPS)
	$(call slice_eco,run RUN_SCRIPT=$(BACKEND_ROOT)/flow/dct_slice/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE=$(SLICE_BE_RESULTS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SWAPS=$(SLICE_ECO_SWAPS) \
	  ECO_SETUP_ITERATIONS=$(ECO_SETUP_ITERATIONS) ECO_SLEW_TARGET_PS=$(ECO_SLEW_TARGET_PS) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_SETUP_ROOM=$(ECO_HOLD_SETUP_ROOM) ECO_HOLD_ROUNDS=$(ECO_HOLD_ROUNDS))
	test -s $(SLICE_ECO_SWAPS)
	$(call slice_eco,run RUN_SCRIPT=$(BACKEND_ROOT)/flow/dct_slice/eco_apply.tcl RUN_LOG_NAME_STEM=eco_apply \
	  ECO_SOURCE=$(SLICE_BE_RESULTS) ECO_SWAPS=$(SLICE_ECO_SWAPS) ECO_OUTPUT=$@)
	test -f $@

# Slew repair with incremental placement and routing (flow/common/eco_route.tcl),
# on the parasitics of the routed base, whose wires the swaps kept, with the
# routing layers of the slice's global-route hook. be07's routed slice had 30
# clock-gate SE pins at up to 367 ps on two scan-enable nets of 180 um, which
# global route had estimated within the limit. The step's second run on be05
# (15 buffers in 9 nets) stopped in the router's third pass with DRT-1231 on
# u_lookup/s2_id[18]/SE, a pin beside a new cell that the repair did not
# touch, so the nets of every cell within ECO_ACCESS_HALO_UM of a new or
# moved cell are routed again as well. repair_design found the two nets but
# left them alone, since its own wire estimate gave 109 ps, so nets with a
# pin over ECO_SPLIT_SLEW_PS on the extracted wires are split into groups of
# ECO_SPLIT_LOADS behind new buffers. On be07 the split made 4 buffers and
# the router got past DRT-1231 on its second attempt, but it ended with 615
# violations (273 shorts, 233 end-of-line keep-outs) between the 260 nets
# routed again and the wires kept around them, so the step is left out
# (SLICE_ECO_ROUTE = 0) and the final slice is the swaps alone.
SLICE_ECO_ROUTE ?= 0
ECO_ACCESS_HALO_UM = 1.0
ECO_ACCESS_RETRIES = 6
ECO_SPLIT_SLEW_PS = 300
ECO_SPLIT_LOADS = 16
ECO_SPLIT_BUFFER_CELL = BUFx6f_ASAP7_75t_L
# Detailed routing of the ECO runs on its own, on pinned threads
SLICE_ECO_ROUTE_THREADS = 8
$(SLICE_ECO_RESULTS)/6_1_fill.odb: $(SLICE_ECO_RESULTS)/6_0_swapped.odb $(BACKEND_ROOT)/flow/common/eco_route.tcl \
  $(SLICE_ECO_ROUTE_SETTINGS)
	rm -f $(SLICE_ECO_RESULTS)/6_1_* $(SLICE_ECO_RESULTS)/6_final.*
ifeq ($(SLICE_ECO_ROUTE),1)
	$(call slice_be_n,FLOW_VARIANT=$(SLICE_ECO_VARIANT) run RUN_SCRIPT=$(BACKEND_ROOT)/flow/common/eco_route.tcl \
	  RUN_LOG_NAME_STEM=eco_route \
	  ECO_INPUT=$< ECO_SPEF=$(SLICE_BE_RESULTS)/6_final.spef ECO_SDC=$(BACKEND_ROOT)/flow/dct_slice/dct_slice.sdc \
	  ECO_CLOCK_LAYERS=M5-M6 'ECO_LAYER_ADJUSTMENTS=M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.15' \
	  ECO_SLEW_MARGIN_PCT=$(ECO_SLEW_MARGIN_PCT) ECO_ACCESS_HALO_UM=$(ECO_ACCESS_HALO_UM) ECO_ACCESS_RETRIES=$(ECO_ACCESS_RETRIES) \
	  ECO_SPLIT_SLEW_PS=$(ECO_SPLIT_SLEW_PS) ECO_SPLIT_LOADS=$(ECO_SPLIT_LOADS) \
	  ECO_SPLIT_BUFFER_CELL=$(ECO_SPLIT_BUFFER_CELL),$(SLICE_ECO_ROUTE_THREADS))
else
	cp $< $@
endif
	test -f $@
	cp $(SLICE_BE_RESULTS)/6_final.sdc $(SLICE_ECO_RESULTS)/6_1_fill.sdc

$(SLICE_ECO_RESULTS)/6_final.odb: $(SLICE_ECO_RESULTS)/6_1_fill.odb
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_final.sdc
	$(call slice_eco,do-6_report)
	test -f $(SLICE_ECO_RESULTS)/6_final.spef

$(SLICE_ECO_RESULTS)/6_final.gds: $(SLICE_ECO_RESULTS)/6_final.odb
	$(call slice_eco,do-gds)
	test -f $@

slice-eco: $(SLICE_ECO_RESULTS)/6_final.gds

slice-final: $(SLICE_ECO_RESULTS)/6_final.gds slice-scan-shift slice-be-vt slice-picture

# Project checks of the final slice
slice-scan-shift: $(SLICE_ECO_RESULTS)/6_final.odb
	$(SIGNOFF_CHECKS)/scan_shift.sh $(SLICE_ECO_RESULTS)/6_final.v $(SLICE_BE_REPORTS)/scan_chains_ordered.txt \
	  $(SLICE_BE_HOME)/scan_shift

slice-be-vt: $(SLICE_ECO_RESULTS)/6_final.odb
	$(SIGNOFF_CHECKS)/vt_mix.sh $(SLICE_ECO_RESULTS)/6_final.odb $(SLICE_ECO_REPORTS)/vt_mix.txt

slice-picture: $(SLICE_ECO_RESULTS)/6_final.odb
	$(SIGNOFF_CHECKS)/layout_picture.sh $(SLICE_ECO_RESULTS)/6_final.odb $(SLICE_BE_HOME)/dct_slice.png

# Hand-off views of the final (ECO) slice: LEF, Liberty at each corner, each
# in a session of its own, netlist, SPEF, SDC and GDS. The LEF is the one made
# from the floorplan, which the top is placed and routed with; the routed
# slice's own abstract is kept beside it and must match it (abstract_check.tcl).
SLICE_VIEWS = $(SLICE_BE_HOME)/views
SLICE_VIEWS_ARGS = VIEWS_DIR=$(SLICE_VIEWS) VIEWS_SDC=$(BACKEND_ROOT)/flow/dct_slice/dct_slice.sdc
$(SLICE_VIEWS)/dct_slice.lef: $(SLICE_ECO_RESULTS)/6_final.gds $(BACKEND_ROOT)/flow/common/views.tcl \
  $(SLICE_ABSTRACT_FINAL) $(BACKEND_ROOT)/flow/dct_slice/abstract_check.tcl
	$(MAKE) --no-print-directory slice-be-vt
	$(call slice_eco,run RUN_SCRIPT=$(BACKEND_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_slow \
	  CORNERS=slow $(SLICE_VIEWS_ARGS))
	$(call slice_eco,run RUN_SCRIPT=$(BACKEND_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_fast \
	  CORNERS=fast $(SLICE_VIEWS_ARGS))
	$(call slice_eco,run RUN_SCRIPT=$(BACKEND_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_typical \
	  CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' $(SLICE_VIEWS_ARGS))
	for view in dct_slice.lef dct_slice_slow.lib dct_slice_fast.lib dct_slice_typical.lib; do \
	  test $(SLICE_VIEWS)/$$view -nt $(SLICE_ECO_RESULTS)/6_final.odb || exit 1; \
	done
	cp $(SLICE_ECO_RESULTS)/6_final.v $(SLICE_VIEWS)/dct_slice.v
	cp $(SLICE_ECO_RESULTS)/6_final.spef $(SLICE_VIEWS)/dct_slice.spef
	cp $(SLICE_ECO_RESULTS)/6_final.sdc $(SLICE_VIEWS)/dct_slice.sdc
	cp $(SLICE_ECO_RESULTS)/6_final.gds $(SLICE_VIEWS)/dct_slice.gds
	cp $(BACKEND_ROOT)/flow/dct_slice/pin_order.txt $(SLICE_VIEWS)/dct_slice_pin_order.txt
	cp $(SLICE_ECO_REPORTS)/vt_mix.txt $(SLICE_VIEWS)/dct_slice_vt_mix.txt
	mv $(SLICE_VIEWS)/dct_slice.lef $(SLICE_VIEWS)/dct_slice_routed.lef
	$(SLICE_ABSTRACT_CHECK) $(SLICE_VIEWS)/dct_slice_routed.lef $(SLICE_ABSTRACT_FINAL)
	cp $(SLICE_ABSTRACT_FINAL) $@

slice-views: $(SLICE_VIEWS)/dct_slice.lef

slice-be-clean:
	rm -rf $(SLICE_BE_HOME)

# Any ORFS target on the back-end copy: make slice-be-orfs-do-5_1_grt
slice-be-orfs-%:
	$(call slice_be,$*)
