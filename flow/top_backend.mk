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
# ECO_SLEW_MARGIN_PCT: 15%, 48 ps under the 320 ps limit. tb14's ECO
#   repaired to 6% on its estimates, and two of u_cmd_merge's nets then read
#   324 and 328 ps at sign-off after the route. tb18's repaired to 10%, and
#   u_cmd_merge/_21749_/A, 278.2 ps on the routed base's extraction at SS and
#   so left alone, read 326.2 ps at sign-off once every net was routed again
#   (35.3 fF of wire on an OA211x2 of RVT): 17% more.
# ECO_SPLIT_*: nets with a pin over 280 ps on the extracted wires are split
#   ahead of repair_design (flow/common/eco_route.tcl), and a net with one
#   load gets a repeater at the free point nearest halfway along its routed
#   wire (ECO_SPLIT_REPEAT), or is left to repair_design where no point
#   between 30% and 70% of the way is free of the slices. tb17's ECO put
#   eco_split_145 and eco_split_146 halfway along wires across slice 0, and
#   the legalizer moved them beside their drivers, each still driving 231 or
#   269 um; the ECO now fails if a repeater stands beside its driver or load.
#   tb14's ECO left 5 two-pin nets over the limit (u_rsp_xbar/wire4918/A
#   423 ps, wire4682/A 416 ps, wire4814/A 373 ps, wire11092/A 368 ps,
#   wire4838/A 332 ps), each from the middle channel to the south margin past
#   slice 0 on 250 to 270 um of M6 and M7 round the west margin, whose wire
#   repair_design's estimate read in limits.
# ECO_SPLIT_UPSIZE: the driver of every split net takes the strongest cell of
#   its family and Vt, since repair_design leaves split nets alone. On tb18
#   the SDFHx1 u_rsp_xbar/in_flit[0] drove the two repeaters eco_split_115 and
#   eco_split_116 over 22.5 fF of wire, and sign-off at SS read 321.2 ps on
#   its QN and 334.3 and 325.2 ps on the repeaters' inputs.
# TOP_SKEW_CELL, TOP_SKEW_LIST: useful skew (flow/dct_top/eco_useful_skew.tcl).
#   The registers that flow/dct_top/useful_skew.txt names, which capture
#   tb18's setup misses and launch paths with hundreds of picoseconds to
#   spare, take their clock behind one BUFx2 of LVT per clock net. On tb18's
#   sign-off parasitics (the new nets without wire) it took the worst miss
#   from -14.6 to +9.1 ps at SS and left hold into those registers at -0.8 ps
#   at worst at FF, which the ECO's hold repair then mends; a BUFx2 of RVT
#   gave +17.1 ps and -4.3 ps (the list gives each group's figures).
# ECO_SETUP_MARGIN_PS, ECO_SETUP_MOVES: repair_timing's own moves with a
#   15 ps margin. tb14's ECO swapped Vt alone with no margin and stopped at
#   -19.5 ps, and sign-off read -23.2 ps after the route (the worst path runs
#   from link 3's input_slice through the request crossbar into link 0's
#   pending credits, 1.15 ns with about 300 ps in long wires); the swaps-only
#   rule dates from the gated link enables (-318 ps at sign-off, tb03), which
#   are no longer among the misses (tb14's base: -34.0 ps on 41 endpoints).
#   With every move, tb16's ECO reached -10.9 ps at sign-off, and tb17's
#   stopped in its tenth iteration (-60.5 to -38.4 ps, after 7 resizings and
#   the first 2 pin swaps) with GRT-0703, a pin that no segment of its net's
#   incremental global route reaches; with Vt swaps and upsizing alone, which
#   connect no net to another pin and make no net, tb17's reached -36.5 ps
#   before the route. So every move is tried first, and where that stops with
#   GRT-0703 the repair goes on with Vt swaps and upsizing
#   (ECO_SETUP_FALLBACK_MOVES).
# ECO_SETUP_TNS_PCT, ECO_SETUP_LAST_GASP: the repair works on the worst
#   endpoint alone (repair_timing -repair_tns 0) and skips its last gasp. With
#   the useful skew in, a first try with every violating endpoint (-repair_tns
#   100) reached -0.4 ps on its estimates by iteration 70, then moves for
#   other endpoints took hbm1_valid to -12.8 ps, and the last gasp ended at
#   -16.2 ps (input_flit[23] of link 1); after the hold repair it read -15.6 ps,
#   TNS -87.9 ps. Dry runs of the same edits (ECO_DRY_RUN) read -3.2 ps, TNS
#   -7.7 ps, without the last gasp, and -1.5 ps, TNS -3.6 ps, on the worst
#   endpoint alone.
# ECO_HOLD_MARGIN_PS, ECO_HOLD_MAX_BUFFER_PCT: the flow's hold margin; the
#   1,006 fast-corner misses (tb03) are link and scan inputs
# No port delay: the reset synchronizers missed removal in shift mode by up
#   to 28.5 ps at FF on core_rst_n and 15.8 ps at SS on apb_rst_n (tb08), but
#   six BUFx2 behind each reset port (ECO_PORT_DELAYS) delayed core_rst_n's
#   path through the port reset gates to the valid and credit outputs as
#   well, and tb09's ECO missed that bound by 96.1 ps (meta_credit)
# TOP_RESET_DELAY_*: the delay goes on the synchronizers' RESETN pins alone,
#   built since tb13 in the tree step (flow/dct_top/backend.mk), so that the
#   ECO finds every pin behind a chain and adds none
#   (eco_reset_delay.tcl): four BUFx2 of RVT give about 55 ps at FF (the
#   Liberty's 12.8 to 15.1 ps a stage at small loads) against the 28.5 ps miss
# ECO_ACCESS_RETRIES: tb11's ECO route stopped 4 minutes into its first pass
#   with DRT-1231 on u_rsp_xbar/gen_slice[2].gen_link[0].gen_entry[0].data[16]/SE,
#   a pin that no repair had touched, so the nets of the cells that touch such
#   a pin's cell lose their wires and the route runs again
#   (flow/common/eco_route.tcl). With the slice's 1 um halo as well, every
#   change took its neighbours' nets along (10,365 nets to route for 481
#   changed cells), the same pin stopped the first try again, and the second
#   try's first pass stood at 22,535 violations at 80%; the top takes no halo.
#   Without a halo tb11's ECO stopped twice more on other scan pins, and each
#   try restarts the whole route.
# ECO_REROUTE_ALL: every signal net is routed again from the incremental
#   global route (flow/common/eco_route.tcl), as a full route does, which has
#   never met DRT-1231; the clock nets keep their wires
# No port buffer: on tb08 scan_in[0] drives a buffer, and sign-off's check that
#   every port has one passes (tb04's scan_in[0] met logic directly)
# TOP_ECO_LAYER_ADJUSTMENTS: those of the global-route hook
#   (flow/dct_top/global_route.tcl), so that the nets that the ECO routes
#   again find the layers as the base's route did, in place of the platform's
#   flat 0.25. In tb15 the net from wire3284 to rebuffer10617 on link 1's
#   req1_valid path (138 um across slice 0) moved from M5 to M3 and carried
#   28.3 fF, and the path lost 38 ps; in tb16, with these values, it is on M3
#   as well but carries 20.1 fF, and the path is back at -5.3 ps.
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
