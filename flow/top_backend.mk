# Top flow after placement, included by the top Makefile after flow.mk

TOP_BE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef FLOW_DONT_USE
include $(TOP_BE_ROOT)/flow/flow.mk
endif

# The back end works in a copy of the placed top, with the slice abstract that
# it was placed with, so that a placement run beside it never changes its
# inputs. Thread count is pinned so that runs repeat.
TOP_BE_HOME = $(TOP_BE_ROOT)/build/dct_top_be
TOP_BE_RESULTS = $(TOP_BE_HOME)/results/asap7/dct_top/base
TOP_BE_REPORTS = $(TOP_BE_HOME)/reports/asap7/dct_top/base
TOP_BE_THREADS = 4
# Detailed routing runs alone on the machine's cores, pinned as well
TOP_BE_ROUTE_THREADS = 10
# Final views of the slice. The top is placed and routed with the LEF made
# from the slice floorplan, so its back end does not wait for the slice's;
# only the GDS merge and the routed slice's timing views need the slice's end.
TOP_SLICE_FINAL_LEF = $(SLICE_ABSTRACT_FINAL)
TOP_SLICE_VIEWS = $(TOP_BE_ROOT)/build/dct_slice_be/views
TOP_SLICE_GDS = $(TOP_SLICE_VIEWS)/dct_slice.gds

$(TOP_SLICE_GDS): $(TOP_SLICE_VIEWS)/dct_slice.lef
	test -f $@
TOP_BE_CONFIG = $(TOP_BE_ROOT)/flow/dct_top/backend.mk
TOP_BE_HOOKS = $(TOP_BE_CONFIG) $(TOP_BE_ROOT)/flow/dct_top/cts.tcl \
  $(TOP_BE_ROOT)/flow/dct_top/post_cts.tcl $(TOP_BE_ROOT)/flow/common/leaf_gates.tcl \
  $(TOP_BE_ROOT)/flow/common/scan_order.tcl $(TOP_BE_ROOT)/flow/common/gate_se_tree.tcl \
  $(TOP_BE_ROOT)/flow/dct_top/port_buffers.tcl $(TOP_BE_ROOT)/flow/dct_top/func.sdc \
  $(TOP_BE_ROOT)/flow/dct_top/eco_reset_delay.tcl

# Slice views
# The abstract of a placed slice gives its clock pin the whole unbuffered
# clock net (1,218 fF), which the slice's own tree will hide behind one root
# buffer. The seed's copy of the Liberty views takes SLICE_CLOCK_PIN_FF
# instead, the pin capacitance of the routed slice's slow view (be07: 9.73 fF,
# 10.19 at the fast corner), so that the trunk is sized for the built slice.
SLICE_CLOCK_PIN_FF = 9.7
# The views also time the slice's registers from an ideal clock at its pin,
# so the copy's arcs are moved by the slice's insertion, the mean arrival at
# its registers from the clock pin: SLICE_INSERTION_PS at the slow corner,
# SLICE_INSERTION_FAST_PS at the fast one, and their mean in the typical view.
# The spine's leaf groups are balanced to the slice pins plus the same figure
# (post_cts.tcl). The values are the means that flow/dct_slice/clock_report.tcl
# gives on the routed slice's final database with its SPEF, one corner a
# session (be07: 214.4 ps at SS, 131.3 ps at FF, registers at 178.7 to
# 238.3 ps and 104.9 to 150.1 ps). Views written from the routed slice already
# hold that latency in their arcs, so they must not be moved again. A new
# value needs a new seed.
export SLICE_INSERTION_PS ?= 214
export SLICE_INSERTION_FAST_PS ?= 131

# Seed: a placement work area in the ORFS layout, build/dct_top by default
TOP_BE_SEED ?= $(TOP_BE_ROOT)/build/dct_top
TOP_BE_SEED_VIEWS ?= $(patsubst %/,%,$(dir $(firstword $(wildcard \
  $(TOP_BE_SEED)/abstract/dct_slice.lef $(TOP_BE_SEED)/abstract_placed/dct_slice.lef) \
  $(TOP_BE_SEED)/abstract/dct_slice.lef)))
TOP_BE_SEED_RESULTS = $(TOP_BE_SEED)/results/asap7/dct_top/base

# ORFS on the back-end copy: $(call top_be,TARGETS)
top_be = $(call top_be_n,$(1),$(TOP_BE_THREADS))
top_be_n = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_BE_CONFIG) \
  WORK_HOME=$(TOP_BE_HOME) \
  NUM_CORES=$(2) \
  'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
  $(1)

.PHONY: top-be-seed top-cts top-grt top-route top-final top-picture top-be-vt top-be-clean
.PHONY: top-clock-report top-views top-eco

# Results, logs, reports and objects through 3_place, and the abstract. While
# the placement runs again its results are missing, and the copy stands.
# make top-be-seed takes a newer placement; TOP_BE_SEED names another area.
# From an empty build/ the placement is made first, after the slice's.
$(TOP_BE_ROOT)/build/dct_top/results/asap7/dct_top/base/3_place.odb: | $(SLICE_BE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory -C $(TOP_BE_ROOT) top-place

$(TOP_BE_RESULTS)/3_place.odb: $(wildcard $(TOP_BE_SEED_RESULTS)/3_place.odb) | $(TOP_BE_SEED_RESULTS)/3_place.odb
	test -f $(TOP_BE_SEED_RESULTS)/3_place.odb
	test -f $(TOP_BE_SEED_VIEWS)/dct_slice.lef
	rm -rf $(TOP_BE_HOME)/results $(TOP_BE_HOME)/logs $(TOP_BE_HOME)/reports $(TOP_BE_HOME)/objects \
	  $(TOP_BE_HOME)/abstract
	for area in results logs reports objects; do \
	  mkdir -p $(TOP_BE_HOME)/$$area/asap7/dct_top/base && \
	  cp -a $(TOP_BE_SEED)/$$area/asap7/dct_top/base/. $(TOP_BE_HOME)/$$area/asap7/dct_top/base/ && \
	  rm -f $(TOP_BE_HOME)/$$area/asap7/dct_top/base/[456]_* || exit 1; \
	done
	mkdir -p $(TOP_BE_HOME)/abstract
	cp -a $(TOP_BE_SEED_VIEWS)/. $(TOP_BE_HOME)/abstract/
	for corner in slow fast typical; do \
	  view=$(TOP_BE_HOME)/abstract/dct_slice_$$corner.lib && \
	  sed -i '/pin("core_clk")/,/capacitance/ s/capacitance : [0-9.]*;/capacitance : $(SLICE_CLOCK_PIN_FF);/' $$view && \
	  grep -A3 'pin("core_clk")' $$view | grep -q 'capacitance : $(SLICE_CLOCK_PIN_FF);' || exit 1; \
	done
	$(TOP_BE_ROOT)/flow/dct_top/slice_latency.py $(TOP_BE_HOME)/abstract/dct_slice_slow.lib $(SLICE_INSERTION_PS)
	$(TOP_BE_ROOT)/flow/dct_top/slice_latency.py $(TOP_BE_HOME)/abstract/dct_slice_fast.lib $(SLICE_INSERTION_FAST_PS)
	$(TOP_BE_ROOT)/flow/dct_top/slice_latency.py $(TOP_BE_HOME)/abstract/dct_slice_typical.lib \
	  $$(( ($(SLICE_INSERTION_PS) + $(SLICE_INSERTION_FAST_PS)) / 2 ))
	echo "$(TOP_BE_SEED)" > $(TOP_BE_HOME)/seed.txt

top-be-seed: $(TOP_BE_RESULTS)/3_place.odb

# Clock trunk and tree, with timing repair in the post-tree hook. A seed
# removes every later stage, so a newer placement is taken up only by
# top-be-seed, never in the middle of a run to GDS.
$(TOP_BE_RESULTS)/4_cts.odb: $(TOP_BE_HOOKS) | $(TOP_BE_RESULTS)/3_place.odb
	$(call top_be,do-cts)

top-cts: $(TOP_BE_RESULTS)/4_cts.odb

# Global route, judged on its own before detailed routing starts. The hook
# gives the slice master the obstructions of the final slice LEF
# (macro_obs.tcl), which reach lower than those of the abstract that the top
# was placed with.
$(TOP_BE_RESULTS)/5_1_grt.odb: $(TOP_BE_RESULTS)/4_cts.odb $(TOP_BE_ROOT)/flow/dct_top/global_route.tcl \
  $(TOP_BE_ROOT)/flow/dct_top/post_global_route.tcl $(TOP_SLICE_FINAL_LEF) $(TOP_BE_ROOT)/flow/dct_top/macro_obs.tcl
	$(call top_be,do-5_1_grt)

top-grt: $(TOP_BE_RESULTS)/5_1_grt.odb

# Detailed route and filler cells
$(TOP_BE_RESULTS)/5_route.odb: $(TOP_BE_RESULTS)/5_1_grt.odb
	$(call top_be_n,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_BE_ROUTE_THREADS))

top-route: $(TOP_BE_RESULTS)/5_route.odb

# Final report, database and GDS
$(TOP_BE_RESULTS)/6_final.odb: $(TOP_BE_RESULTS)/5_route.odb $(TOP_BE_ROOT)/flow/dct_top/final_report.tcl
	$(call top_be,do-finish)

$(TOP_BE_RESULTS)/6_final.gds: $(TOP_BE_RESULTS)/6_final.odb $(TOP_SLICE_GDS)
	$(call top_be,do-gds)

# ECO on the routed top, in a flow variant of its own: the port drivers that
# the scan stitch left on stale nets go (eco_ports.tcl), a scan segment that
# ends on a synchronizer's first stage is reordered (eco_scan_edit.tcl), the reset
# synchronizers' reset pins get a delay chain (eco_reset_delay.tcl), then slew, the
# unbuffered scan input, setup by Vt swaps and hold are repaired, placing and
# routing only what the repairs change (flow/common/eco_route.tcl), on the
# final slice views that sign-off reads.
TOP_ECO_VARIANT = eco
TOP_ECO_RESULTS = $(TOP_BE_HOME)/results/asap7/dct_top/$(TOP_ECO_VARIANT)
TOP_ECO_REPORTS = $(TOP_BE_HOME)/reports/asap7/dct_top/$(TOP_ECO_VARIANT)
top_eco = $(call top_be,FLOW_VARIANT=$(TOP_ECO_VARIANT) $(1))
top_eco_n = $(call top_be_n,FLOW_VARIANT=$(TOP_ECO_VARIANT) $(1),$(2))

$(TOP_ECO_RESULTS)/6_0_ports.odb: $(TOP_BE_RESULTS)/6_final.odb $(TOP_BE_ROOT)/flow/dct_top/eco_ports.tcl
	rm -f $(TOP_ECO_RESULTS)/6_*
	$(call top_eco,run RUN_SCRIPT=$(TOP_BE_ROOT)/flow/dct_top/eco_ports.tcl RUN_LOG_NAME_STEM=eco_ports \
	  ECO_SOURCE=$(TOP_BE_RESULTS) ECO_OUTPUT=$@)
	test -f $@

# Settings of the routed ECO, kept in a file that changes only with them
# (flow/common/eco_route.tcl describes each; the run records give the runs
# that chose them)
# ECO_SLEW_MARGIN_PCT: repair_design 15% under the 320 ps limit, since a net
#   that the ECO routes again can come out longer than the base had it.
# ECO_SPLIT_*: a net with a pin over 280 ps on the extracted wires is split
#   into groups of at most 16 loads, each behind a BUFx6f of LVT, before
#   repair_design, whose own estimate of such a wire can read it in limits;
#   a net with one load gets a repeater along its routed wire, never beside
#   its driver or load, or is left to repair_design where no point is free.
# ECO_SPLIT_UPSIZE: the driver of a split net takes the strongest cell of its
#   family and Vt, since repair_design leaves split nets alone.
# TOP_SKEW_CELL, TOP_SKEW_LIST: useful skew (flow/dct_top/eco_useful_skew.tcl)
#   behind one BUFx2 of LVT a clock net; the list gives each group's figures.
# ECO_SETUP_*: repair_timing's own moves with a 15 ps margin, on the worst
#   endpoint alone and without the last gasp, which took other endpoints
#   further than it gained; where a move stops the repair with GRT-0703 (a
#   pin that no segment of its net's incremental global route reaches), it
#   goes on with Vt swaps and upsizing, which make and reconnect no net.
# ECO_HOLD_MARGIN_PS, ECO_HOLD_MAX_BUFFER_PCT: the flow's hold margin.
# TOP_RESET_DELAY_*: four BUFx2 of RVT (about 55 ps at FF) ahead of the reset
#   synchronizers' RESETN pins alone, for their removal check in shift mode;
#   a delay at the reset ports would delay the port reset gates' paths too.
# ECO_ACCESS_RETRIES, ECO_REROUTE_ALL: every signal net is routed again from
#   the incremental global route, as a full route does, since an incremental
#   detailed route stopped on pins that no repair touched (DRT-1231); the
#   clock nets keep their wires. Where a pin still has no access point, the
#   nets around it lose their wires and the route runs again.
# TOP_ECO_LAYER_ADJUSTMENTS: those of the global-route hook
#   (flow/dct_top/global_route.tcl), so that the nets routed again find the
#   layers as the base's route did.
TOP_ECO_LAYER_ADJUSTMENTS = M2 0.45 M3 0.35 M4 0.15 M5 0.15 M6 0.05 M7 0.15
TOP_SKEW_LIST = $(TOP_BE_ROOT)/flow/dct_top/useful_skew.txt
TOP_ECO_SETTINGS_VALUES = TOP_ECO_ROUTE=$(TOP_ECO_ROUTE) ECO_SLEW_MARGIN_PCT=15 \
  ECO_SPLIT_SLEW_PS=280 ECO_SPLIT_LOADS=16 ECO_SPLIT_BUFFER_CELL=BUFx6f_ASAP7_75t_L ECO_SPLIT_REPEAT=1 \
  ECO_SPLIT_UPSIZE=1 TOP_SKEW_CELL=BUFx2_ASAP7_75t_L \
  ECO_SETUP_MARGIN_PS=15 ECO_SETUP_MOVES=all ECO_SETUP_FALLBACK_MOVES=vt_swap,sizeup \
  ECO_SETUP_TNS_PCT=0 ECO_SETUP_LAST_GASP=0 \
  ECO_HOLD_MARGIN_PS=10 ECO_HOLD_MAX_BUFFER_PCT=3 \
  TOP_RESET_DELAY_CELL=BUFx2_ASAP7_75t_R TOP_RESET_DELAY_STAGES=4 TOP_RESET_DELAY_MASTER=DFFASRHQNx1_ASAP7_75t_L \
  ECO_ACCESS_RETRIES=6 ECO_REROUTE_ALL=1
TOP_ECO_SETTINGS_TEXT = $(TOP_ECO_SETTINGS_VALUES) layers $(TOP_ECO_LAYER_ADJUSTMENTS)
TOP_ECO_SETTINGS = $(TOP_ECO_REPORTS)/eco_route_settings.txt
.PHONY: top-eco-settings
top-eco-settings:
	mkdir -p $(TOP_ECO_REPORTS)
	echo "$(TOP_ECO_SETTINGS_TEXT)" | cmp -s - $(TOP_ECO_SETTINGS) || echo "$(TOP_ECO_SETTINGS_TEXT)" > $(TOP_ECO_SETTINGS)
$(TOP_ECO_SETTINGS): top-eco-settings

# TOP_ECO_ROUTE = 0 leaves the routed repairs out, and the final top is the
# port-driver ECO alone with the base chain report. Their first run (tb04)
# was killed for memory in detailed routing beside a sign-off run; they run
# alone now, since tb08's sign-off found slew, hold and removal misses that
# only they mend.
TOP_ECO_ROUTE ?= 1
$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_ECO_RESULTS)/6_0_ports.odb $(TOP_BE_ROOT)/flow/common/eco_route.tcl \
  $(TOP_BE_ROOT)/flow/common/eco_repeaters.tcl \
  $(TOP_BE_ROOT)/flow/dct_top/eco_edit.tcl $(TOP_BE_ROOT)/flow/dct_top/eco_scan_edit.tcl \
  $(TOP_BE_ROOT)/flow/dct_top/eco_reset_delay.tcl $(TOP_BE_ROOT)/flow/dct_top/eco_useful_skew.tcl $(TOP_SKEW_LIST) \
  $(TOP_ECO_SETTINGS) $(TOP_SLICE_VIEWS)/dct_slice_slow.lib
	rm -f $(TOP_ECO_RESULTS)/6_1_* $(TOP_ECO_RESULTS)/6_final.*
ifeq ($(TOP_ECO_ROUTE),1)
	$(call top_eco_n,run RUN_SCRIPT=$(TOP_BE_ROOT)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	  SLICE_VIEWS=$(TOP_SLICE_VIEWS) ECO_INPUT=$< ECO_SPEF=$(TOP_BE_RESULTS)/6_final.spef \
	  ECO_SDC=$(TOP_BE_ROOT)/flow/dct_top/func.sdc ECO_CLOCK_LAYERS=M5-M7 \
	  ECO_EDIT_TCL=$(TOP_BE_ROOT)/flow/dct_top/eco_edit.tcl TOP_SKEW_LIST=$(TOP_SKEW_LIST) \
	  ECO_CHAIN_REPORT_IN=$(TOP_BE_REPORTS)/scan_chains_ordered.txt ECO_CHAIN_REPORT_OUT=$(TOP_ECO_REPORTS)/scan_chains.txt \
	  'ECO_LAYER_ADJUSTMENTS=$(TOP_ECO_LAYER_ADJUSTMENTS)' \
	  $(TOP_ECO_SETTINGS_VALUES),$(TOP_BE_ROUTE_THREADS))
else
	cp $< $@
	mkdir -p $(TOP_ECO_REPORTS)
	cp $(TOP_BE_REPORTS)/scan_chains_ordered.txt $(TOP_ECO_REPORTS)/scan_chains.txt
endif
	test -f $@

	cp $(TOP_BE_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_BE_ROOT)/flow/dct_top/final_report.tcl
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(call top_eco,do-6_report)
	test -f $(TOP_ECO_RESULTS)/6_final.spef

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.odb $(TOP_SLICE_GDS)
	$(call top_eco,do-gds)
	test -f $@

top-eco: $(TOP_ECO_RESULTS)/6_final.gds

top-final: $(TOP_ECO_RESULTS)/6_final.gds

# Trial of the slew repair on the routed ECO's own wires (flow/common/eco_slew.tcl),
# outside the chain to GDS until its incremental detailed route completes on
# the top (run record tb20). ECO_SLEW_TARGET_PS is 20 ps under the limit,
# since the flow's extraction gives sign-off's figures.
TOP_SLEW_TRIAL_RESULTS = $(TOP_BE_HOME)/results/asap7/dct_top/eco_slew_trial
.PHONY: top-eco-slew-trial
top-eco-slew-trial: $(TOP_ECO_RESULTS)/6_final.odb
	$(call top_be_n,FLOW_VARIANT=eco_slew_trial run RUN_SCRIPT=$(TOP_BE_ROOT)/flow/common/eco_slew.tcl \
	  RUN_LOG_NAME_STEM=eco_slew ECO_SLEW_INPUT=$(TOP_ECO_RESULTS)/6_1_fill.odb ECO_SLEW_SPEF=$(TOP_ECO_RESULTS)/6_final.spef ECO_SLEW_OUTPUT=$(TOP_SLEW_TRIAL_RESULTS)/6_1_fill.odb \
	  ECO_SDC=$(TOP_BE_ROOT)/flow/dct_top/func.sdc ECO_CLOCK_LAYERS=M5-M7 \
	  'ECO_LAYER_ADJUSTMENTS=$(TOP_ECO_LAYER_ADJUSTMENTS)' ECO_SLEW_TARGET_PS=300 ECO_SLEW_LIMIT_PS=320 \
	  ECO_SLEW_HOLD_MARGIN_PS=10 ECO_ACCESS_HALO_UM=2,$(TOP_BE_ROUTE_THREADS))

# Clock arrivals of one stage, a corner a session: make top-clock-report TOP_CLOCK_STAGE=4_cts
TOP_CLOCK_STAGE ?= 4_cts
top-clock-report:
	for corner in slow fast; do \
	  $(call top_be,run RUN_SCRIPT=$(TOP_BE_ROOT)/flow/dct_top/clock_report.tcl \
	    RUN_LOG_NAME_STEM=clock_$(TOP_CLOCK_STAGE)_$$corner CORNERS=$$corner \
	    CLOCK_REPORT_ODB=$(TOP_BE_RESULTS)/$(TOP_CLOCK_STAGE).odb \
	    CLOCK_REPORT_SPEF=$(wildcard $(TOP_BE_RESULTS)/$(TOP_CLOCK_STAGE).spef)) || exit 1; \
	done

top-picture: $(TOP_ECO_RESULTS)/6_final.odb
	$(TOP_BE_ROOT)/flow/signoff_checks/layout_picture.sh $(TOP_ECO_RESULTS)/6_final.odb $(TOP_BE_HOME)/dct_top.png

top-be-vt: $(TOP_ECO_RESULTS)/6_final.odb
	$(TOP_BE_ROOT)/flow/signoff_checks/vt_mix.sh $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_REPORTS)/vt_mix.txt

# Hand-off views of the routed top: LEF, Liberty at each corner, each in a
# session of its own and timed with the final slice views, netlist, SPEF,
# SDC, GDS, pin order and Vt mix
TOP_VIEWS = $(TOP_BE_HOME)/views
TOP_VIEWS_ARGS = VIEWS_DIR=$(TOP_VIEWS) VIEWS_SDC=$(TOP_BE_ROOT)/flow/dct_top/func.sdc SLICE_VIEWS=$(TOP_SLICE_VIEWS)
top-views: $(TOP_ECO_RESULTS)/6_final.gds top-be-vt
	$(call top_eco,run RUN_SCRIPT=$(TOP_BE_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_slow \
	  CORNERS=slow $(TOP_VIEWS_ARGS))
	$(call top_eco,run RUN_SCRIPT=$(TOP_BE_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_fast \
	  CORNERS=fast $(TOP_VIEWS_ARGS))
	$(call top_eco,run RUN_SCRIPT=$(TOP_BE_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_typical \
	  CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/dct_slice_typical.lib' $(TOP_VIEWS_ARGS))
	for view in dct_top.lef dct_top_slow.lib dct_top_fast.lib dct_top_typical.lib; do \
	  test $(TOP_VIEWS)/$$view -nt $(TOP_ECO_RESULTS)/6_final.odb || exit 1; \
	done
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_VIEWS)/dct_top.v
	cp $(TOP_ECO_RESULTS)/6_final.spef $(TOP_VIEWS)/dct_top.spef
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_VIEWS)/dct_top.sdc
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_VIEWS)/dct_top.gds
	cp $(TOP_BE_ROOT)/flow/dct_top/pin_order.txt $(TOP_VIEWS)/dct_top_pin_order.txt
	cp $(TOP_ECO_REPORTS)/vt_mix.txt $(TOP_VIEWS)/dct_top_vt_mix.txt

top-be-clean:
	rm -rf $(TOP_BE_HOME)

# Any ORFS target on the back-end copy: make top-be-orfs-do-5_1_grt
top-be-orfs-%:
	$(call top_be,$*)
