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

# ORFS for one level: $(call orfs,LEVEL,TARGETS). orfs_command leaves out
# the work area and targets: $(call orfs_command,LEVEL,THREADS)
orfs_command = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  NUM_CORES=$(2) \
  'DONT_USE_CELLS=$(FLOW_DONT_USE)'
orfs = $(call orfs_command,$(1),$(FLOW_THREADS)) WORK_HOME=$(FLOW_ROOT)/build/$(1) $(2)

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

# Synthesis twice in scratch areas, which must give byte-identical netlists:
# $(call synth_repeat,LEVEL,THREADS)
SYNTH_REPEAT_HOME = $(FLOW_ROOT)/build/synth_repeat
synth_repeat = $(FLOW_ROOT)/flow/common/synth_repeat.sh run $(SYNTH_REPEAT_HOME)/$(1) $(call orfs_command,$(1),$(2))

.PHONY: slice-synth-repeat slice-synth-repeat-case top-synth-repeat

slice-synth-repeat: platform
	$(call synth_repeat,dct_slice,$(FLOW_THREADS))

# The compare step on a copy of the flow's netlist with one flip-flop resized,
# which must fail and name both counts of that cell
SYNTH_REPEAT_CASE = $(SYNTH_REPEAT_HOME)/dct_slice_case
slice-synth-repeat-case: slice-synth
	rm -rf $(SYNTH_REPEAT_CASE) && mkdir -p $(SYNTH_REPEAT_CASE)
	sed -f $(FLOW_ROOT)/tests/cases/synth_repeat/flop_resized.sed $(SLICE_RESULTS)/1_2_yosys.v > $(SYNTH_REPEAT_CASE)/1_2_yosys.v
	! cmp -s $(SLICE_RESULTS)/1_2_yosys.v $(SYNTH_REPEAT_CASE)/1_2_yosys.v
	! $(FLOW_ROOT)/flow/common/synth_repeat.sh compare $(SLICE_RESULTS)/1_2_yosys.v $(SYNTH_REPEAT_CASE)/1_2_yosys.v \
	  > $(SYNTH_REPEAT_CASE)/compare.log 2>&1
	grep -Eq '^synth_repeat: DFFHQNx1_ASAP7_75t_L [0-9]+ against [0-9]+$$' $(SYNTH_REPEAT_CASE)/compare.log
	grep -q '^synth_repeat: FAIL netlists differ' $(SYNTH_REPEAT_CASE)/compare.log
	@echo "synth_repeat: the case with one flip-flop resized fails, as it must"

# Final slice LEF, made from the floorplan alone, so that the top can be placed
# and routed with the view that the routed slice must match. Another floorplan
# and folder: SLICE_FLOORPLAN_ODB=... SLICE_ABSTRACT_FINAL_DIR=...
SLICE_FLOORPLAN_ODB ?= $(SLICE_RESULTS)/2_floorplan.odb
SLICE_ABSTRACT_FINAL_DIR ?= $(FLOW_ROOT)/build/dct_slice/abstract_final
SLICE_ABSTRACT_FINAL = $(SLICE_ABSTRACT_FINAL_DIR)/dct_slice.lef
SLICE_ABSTRACT_CHECK = tclsh $(FLOW_ROOT)/flow/dct_slice/abstract_check.tcl
SLICE_ROUTED_LEF ?= $(FLOW_ROOT)/build/dct_slice_be/views/dct_slice.lef

.PHONY: slice-abstract slice-abstract-check slice-abstract-check-case

$(SLICE_ABSTRACT_FINAL): $(wildcard $(SLICE_FLOORPLAN_ODB)) $(FLOW_ROOT)/flow/dct_slice/abstract_lef.tcl
	test -f $(SLICE_FLOORPLAN_ODB) || $(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk slice-pdn
	test -f $(SLICE_FLOORPLAN_ODB)
	mkdir -p $(SLICE_ABSTRACT_FINAL_DIR)
	ABSTRACT_ODB=$(SLICE_FLOORPLAN_ODB) ABSTRACT_LEF=$@ \
	  $(OPENROAD_EXE) -exit -no_init -threads 1 -log $(SLICE_ABSTRACT_FINAL_DIR)/abstract_lef.log \
	  $(FLOW_ROOT)/flow/dct_slice/abstract_lef.tcl

slice-abstract: $(SLICE_ABSTRACT_FINAL)

# The routed slice's LEF against the final one
slice-abstract-check: $(SLICE_ABSTRACT_FINAL)
	$(SLICE_ABSTRACT_CHECK) $(SLICE_ROUTED_LEF) $(SLICE_ABSTRACT_FINAL)

# The check on a routed LEF with core_clk moved and on a final LEF with the M3
# obstruction cut, which must both fail and name the difference. Without a
# routed slice (CI), SLICE_ABSTRACT_CASE_LEF can be the final LEF itself.
SLICE_ABSTRACT_CASES = $(FLOW_ROOT)/tests/cases/slice_abstract
SLICE_ABSTRACT_CASE = $(FLOW_ROOT)/build/slice_abstract_case
SLICE_ABSTRACT_CASE_LEF ?= $(SLICE_ROUTED_LEF)
slice-abstract-check-case: $(SLICE_ABSTRACT_FINAL)
	rm -rf $(SLICE_ABSTRACT_CASE) && mkdir -p $(SLICE_ABSTRACT_CASE)
	sed -f $(SLICE_ABSTRACT_CASES)/core_clk_moved.sed $(SLICE_ABSTRACT_CASE_LEF) > $(SLICE_ABSTRACT_CASE)/routed_core_clk_moved.lef
	! cmp -s $(SLICE_ABSTRACT_CASE_LEF) $(SLICE_ABSTRACT_CASE)/routed_core_clk_moved.lef
	! $(SLICE_ABSTRACT_CHECK) $(SLICE_ABSTRACT_CASE)/routed_core_clk_moved.lef $(SLICE_ABSTRACT_FINAL) \
	  > $(SLICE_ABSTRACT_CASE)/core_clk_moved.log 2>&1
	grep -q '^abstract_check: FAIL pin core_clk: M5 79.728 131.202 79.752 131.49 in the routed LEF only' \
	  $(SLICE_ABSTRACT_CASE)/core_clk_moved.log
	sed -f $(SLICE_ABSTRACT_CASES)/m3_obstruction_cut.sed $(SLICE_ABSTRACT_FINAL) > $(SLICE_ABSTRACT_CASE)/final_m3_cut.lef
	! cmp -s $(SLICE_ABSTRACT_FINAL) $(SLICE_ABSTRACT_CASE)/final_m3_cut.lef
	! $(SLICE_ABSTRACT_CHECK) $(SLICE_ABSTRACT_CASE_LEF) $(SLICE_ABSTRACT_CASE)/final_m3_cut.lef \
	  > $(SLICE_ABSTRACT_CASE)/m3_obstruction_cut.log 2>&1
	grep -q '^abstract_check: FAIL obstruction on M3: ' $(SLICE_ABSTRACT_CASE)/m3_obstruction_cut.log
	@echo "abstract_check: the cases with core_clk moved and with the M3 obstruction cut fail, as they must"

# dct_top
TOP_RESULTS = $(call orfs_results,dct_top)
TOP_ABSTRACT = $(FLOW_ROOT)/build/dct_top/abstract
TOP_THREADS = 4

# ORFS for the top, on fewer threads while the slice flow runs: $(call top_orfs,TARGETS)
top_orfs = $(call orfs_command,dct_top,$(TOP_THREADS)) WORK_HOME=$(FLOW_ROOT)/build/dct_top $(1)

# Slice abstract: the placed slice once it exists, else its floorplan
SLICE_ABSTRACT_ODB ?= $(firstword $(wildcard $(SLICE_RESULTS)/3_place.odb) $(SLICE_RESULTS)/2_floorplan.odb)
top_abstract_corner = $(MAKE) --no-print-directory -C $(FLOW_HOME) run \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/dct_slice/config.mk \
  WORK_HOME=$(FLOW_ROOT)/build/dct_top/abstract_work \
  NUM_CORES=$(TOP_THREADS) \
  'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
  RUN_SCRIPT=$(FLOW_ROOT)/flow/dct_top/abstract.tcl \
  RUN_LOG_NAME_STEM=abstract_$(1) \
  CORNERS=$(1) \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
  SLICE_ODB=$(SLICE_ABSTRACT_ODB) \
  SLICE_SDC=$(FLOW_ROOT)/flow/dct_slice/dct_slice.sdc \
  SLICE_VIEWS=$(TOP_ABSTRACT)

.PHONY: top-abstract top-pin-order top-synth top-floorplan top-pdn top-global-place top-place
.PHONY: top-place-check top-bumps top-report top-vt top-clean

top-abstract: platform $(SLICE_ABSTRACT_FINAL)
	test -f $(SLICE_ABSTRACT_ODB)
	mkdir -p $(TOP_ABSTRACT)
	cp $(SLICE_ABSTRACT_FINAL) $(TOP_ABSTRACT)/dct_slice.lef
	$(call top_abstract_corner,slow)
	$(call top_abstract_corner,fast)
	$(call top_abstract_corner,typical)
	$(call top_abstract_corner,typical)

top-pin-order:
	cd $(FLOW_ROOT) && flow/dct_top/pin_order.py rtl/top/dct_top.sv flow/dct_top/pin_order.txt

top-synth: platform
	test -f $(TOP_ABSTRACT)/dct_slice.lef || $(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk top-abstract
	$(call top_orfs,synth)

top-synth-repeat: platform
	test -f $(TOP_ABSTRACT)/dct_slice.lef
	$(call synth_repeat,dct_top,$(TOP_THREADS))

top-floorplan: top-synth
	$(call top_orfs,2_3_floorplan_tapcell)

top-pdn: top-floorplan
	$(call top_orfs,floorplan)

top-global-place: top-pdn
	$(call top_orfs,3_3_place_gp)
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk top-place-check

top-place: top-global-place
	$(call top_orfs,place)

top-place-check:
	$(FLOW_ROOT)/flow/common/place_check.sh dct_top $(TOP_RESULTS)/3_3_place_gp.odb

top-bumps:
	$(call top_orfs,run RUN_SCRIPT=$(FLOW_ROOT)/flow/dct_top/bumps.tcl RUN_LOG_NAME_STEM=bumps \
	  BUMPS_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMPS_FILE=$(FLOW_ROOT)/flow/dct_top/bumps.toml)

# Own drop estimate of a grid with the slices' power alone, a rail a session
# (ir_estimate.tcl); no sign-off figure. TOP_IR_SLICE_W is about a slice's
# share of tb11's 394.36 mW at sign-off, less the spine's.
TOP_IR_ODB ?= $(TOP_RESULTS)/2_floorplan.odb
TOP_IR_SLICE_W ?= 0.045
.PHONY: top-ir-estimate
top-ir-estimate:
	for rail in VDD VSS; do \
	  $(call top_orfs,run RUN_SCRIPT=$(FLOW_ROOT)/flow/dct_top/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate_$$rail \
	    IR_ODB=$(TOP_IR_ODB) IR_NET=$$rail IR_OUT=$(FLOW_ROOT)/build/dct_top/ir_estimate_$$rail.csv \
	    IR_SLICE_W=$(TOP_IR_SLICE_W)) || exit 1; \
	done

TOP_REPORT_ODB ?= $(TOP_RESULTS)/3_place.odb
top-report:
	$(call top_orfs,run RUN_SCRIPT=$(FLOW_ROOT)/flow/dct_top/report.tcl RUN_LOG_NAME_STEM=report \
	  REPORT_ODB=$(TOP_REPORT_ODB))

top-vt:
	$(FLOW_ROOT)/flow/common/vt_mix.sh $(TOP_RESULTS)/3_place.odb

top-clean:
	rm -rf $(FLOW_ROOT)/build/dct_top

# Any ORFS target of the top: make top-orfs-do-3_3_place_gp
top-orfs-%:
	$(call top_orfs,$*)
