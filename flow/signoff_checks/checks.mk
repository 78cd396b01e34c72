# The project's own checks beside signoff, included by the top Makefile

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
CHECKS_DIR = $(CHECKS_ROOT)/flow/signoff_checks
CHECKS_BUILD = $(CHECKS_ROOT)/build/own_checks
CHECKS_CASES = $(CHECKS_ROOT)/tests/cases

.PHONY: own-checks own-checks-cases
.PHONY: own-four-state-reset own-four-state-reset-case
.PHONY: own-check-free-netlist own-check-free-netlist-cases

own-checks: own-four-state-reset own-check-free-netlist

own-checks-cases: own-four-state-reset-case own-check-free-netlist-cases own-eco-repeater-cases

# Simulation checks leave the netlist as it is without them
own-check-free-netlist:
	$(CHECKS_DIR)/check_free_netlist.sh $(CHECKS_ROOT)/rtl $(CHECKS_BUILD)/check_free_netlist

# The same on copies of the RTL where dct_link_in's check has lost its SYNTHESIS guard, and
# where it has lost its region markers, which must fail on the netlist and on the stray
# check code
FREE_NETLIST_CASE = $(CHECKS_BUILD)/check_free_netlist_case
own-check-free-netlist-cases:
	rm -rf $(FREE_NETLIST_CASE) && mkdir -p $(FREE_NETLIST_CASE)
	for case in unguarded unmarked; do \
	  cp -r $(CHECKS_ROOT)/rtl $(FREE_NETLIST_CASE)/rtl_$$case && \
	  sed -i -f $(CHECKS_CASES)/check_free_netlist/link_in_$$case.sed $(FREE_NETLIST_CASE)/rtl_$$case/top/dct_link_in.sv && \
	  [ $$(diff $(CHECKS_ROOT)/rtl/top/dct_link_in.sv $(FREE_NETLIST_CASE)/rtl_$$case/top/dct_link_in.sv | grep -c '^<') -eq 2 ] || exit 1; \
	done
	! $(CHECKS_DIR)/check_free_netlist.sh $(FREE_NETLIST_CASE)/rtl_unguarded $(FREE_NETLIST_CASE)/unguarded \
	  2> $(FREE_NETLIST_CASE)/unguarded.log
	grep -q '^check_free_netlist: FAIL dct_link_in: the netlist with its checks differs' $(FREE_NETLIST_CASE)/unguarded.log
	@echo "check_free_netlist: the case with dct_link_in's check unguarded fails, as it must"
	! $(CHECKS_DIR)/check_free_netlist.sh $(FREE_NETLIST_CASE)/rtl_unmarked $(FREE_NETLIST_CASE)/unmarked \
	  2> $(FREE_NETLIST_CASE)/unmarked.log
	grep -q '^check_free_netlist: FAIL .*/dct_link_in.sv: check code outside a simulation check region' $(FREE_NETLIST_CASE)/unmarked.log
	@echo "check_free_netlist: the case with dct_link_in's check unmarked fails, as it must"

# Four-state reset on the RTL
own-four-state-reset:
	$(CHECKS_DIR)/four_state_reset.sh $(CHECKS_ROOT)/rtl $(CHECKS_BUILD)/four_state_reset

# The same on a copy whose apb_pready register has no reset, which must fail on that output
FOUR_STATE_CASE = $(CHECKS_BUILD)/four_state_reset_case
own-four-state-reset-case:
	rm -rf $(FOUR_STATE_CASE) && mkdir -p $(FOUR_STATE_CASE)
	cp -r $(CHECKS_ROOT)/rtl $(FOUR_STATE_CASE)/rtl
	sed -i -f $(CHECKS_CASES)/four_state_reset/apb_pready_without_reset.sed $(FOUR_STATE_CASE)/rtl/top/dct_apb_regs.sv
	! cmp -s $(CHECKS_ROOT)/rtl/top/dct_apb_regs.sv $(FOUR_STATE_CASE)/rtl/top/dct_apb_regs.sv
	! $(CHECKS_DIR)/four_state_reset.sh $(FOUR_STATE_CASE)/rtl $(FOUR_STATE_CASE)/work
	grep -q '^four_state_reset: apb_pready unknown' $(FOUR_STATE_CASE)/work/run.log
	@echo "four_state_reset: the case without a pready reset fails, as it must"

# The routed ECO's repeaters (flow/common/eco_repeaters.tcl) on small case layouts: a
# repeater 3 um from its driver must fail, one halfway must pass, no free point may be found
# where a keep-out covers the middle of the way from edge to edge, and the free point nearest
# halfway is found on the path, or beside its middle where a keep-out covers the path. Needs
# the run-time kit (make platform).
ECO_REPEATER_CASE = $(CHECKS_BUILD)/eco_repeater_case
eco_repeater_case = CASE_DEF=$(CHECKS_CASES)/eco_repeater/$(1).def \
  CASE_TECH_LEF=$(CHECKS_ROOT)/build/platform/asap7/lef/asap7_tech_1x_201209.lef \
  CASE_CELL_LEF=$(CHECKS_ROOT)/build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  CASE_FLOW_ROOT=$(CHECKS_ROOT) $(2) openroad -exit -no_init -no_splash -threads 1 \
  $(CHECKS_CASES)/eco_repeater/check_case.tcl > $(ECO_REPEATER_CASE)/$(3).log 2>&1
.PHONY: own-eco-repeater-cases
own-eco-repeater-cases:
	test -f $(CHECKS_ROOT)/build/platform/asap7/lef/asap7_tech_1x_201209.lef
	rm -rf $(ECO_REPEATER_CASE) && mkdir -p $(ECO_REPEATER_CASE)
	! $(call eco_repeater_case,near_driver,,near_driver)
	grep -q '^eco_repeater_check: FAIL eco_split_0 .* beside its driver$$' $(ECO_REPEATER_CASE)/near_driver.log
	@echo "eco_repeater: the repeater beside its driver fails, as it must"
	$(call eco_repeater_case,halfway,,halfway)
	grep -q '^eco_repeater_check: 1 repeaters stand between their drivers and loads$$' $(ECO_REPEATER_CASE)/halfway.log
	@echo "eco_repeater: the repeater halfway passes"
	! $(call eco_repeater_case,halfway,CASE_KEEPOUT_UM="0 20 100 140",keepout_middle)
	grep -q 'no free point on the way or beside its middle' $(ECO_REPEATER_CASE)/keepout_middle.log
	@echo "eco_repeater: no free point is found under a keep-out over the middle of the way, as it must"
	$(call eco_repeater_case,halfway,CASE_KEEPOUT_UM="0 60 100 90",keepout_part)
	grep -q '^eco_repeater case: free point at (20.1, 90.1) um, 58% of the way, on its path$$' $(ECO_REPEATER_CASE)/keepout_part.log
	@echo "eco_repeater: the free point nearest halfway is found beside a keep-out"
	$(call eco_repeater_case,halfway,CASE_KEEPOUT_UM="10 40 40 120",keepout_path)
	grep -q '^eco_repeater case: free point at (9.1, 68.1) um, 43% of the way, off its path, beside its middle$$' $(ECO_REPEATER_CASE)/keepout_path.log
	@echo "eco_repeater: the free point beside the middle is found where a keep-out covers the path"

# Final views of both levels, each from its ECO. The slice's ECO keeps the chains
# that were stitched before it, so its report stays with the base run; the top's
# ECO reorders one chain and writes its own.
OWN_SLICE_RESULTS ?= $(CHECKS_ROOT)/build/dct_slice_be/results/asap7/dct_slice/eco
OWN_SLICE_REPORTS ?= $(CHECKS_ROOT)/build/dct_slice_be/reports/asap7/dct_slice/base
OWN_SLICE_VIEWS ?= $(CHECKS_ROOT)/build/dct_slice_be/views
OWN_TOP_RESULTS ?= $(CHECKS_ROOT)/build/dct_top_be/results/asap7/dct_top/eco
OWN_TOP_REPORTS ?= $(CHECKS_ROOT)/build/dct_top_be/reports/asap7/dct_top/eco
OWN_SLICE_NETLIST ?= $(OWN_SLICE_RESULTS)/6_final.v
OWN_SLICE_SPEF ?= $(OWN_SLICE_RESULTS)/6_final.spef
OWN_SLICE_CHAINS ?= $(OWN_SLICE_REPORTS)/scan_chains_ordered.txt
OWN_TOP_NETLIST ?= $(OWN_TOP_RESULTS)/6_final.v
OWN_TOP_SPEF ?= $(OWN_TOP_RESULTS)/6_final.spef
OWN_TOP_CHAINS ?= $(OWN_TOP_REPORTS)/scan_chains.txt

.PHONY: own-flat-timing own-flat-timing-case own-flat-timing-stitch-case own-flat-timing-crossing-case
.PHONY: own-clock-insertion-skew own-clock-insertion-skew-case
.PHONY: own-scan-shift-top own-scan-shift-top-case own-scan-shift-slice-case

own-checks: own-flat-timing own-clock-insertion-skew own-scan-shift-top

own-checks-cases: own-flat-timing-case own-flat-timing-stitch-case own-flat-timing-crossing-case own-clock-insertion-skew-case own-scan-shift-top-case own-scan-shift-slice-case

# Setup and hold of the flat block in both modes at both corners
own-flat-timing:
	$(CHECKS_DIR)/flat_check.sh flat_timing $(CHECKS_BUILD)/flat_timing \
	  $(OWN_TOP_NETLIST) $(OWN_TOP_SPEF) $(OWN_SLICE_NETLIST) $(OWN_SLICE_SPEF) $(OWN_SLICE_VIEWS)

# The same with the slice SPEF cut off halfway, which must fail in the SPEF stitch, on
# the cut net or on the port nets lost after it
FLAT_TIMING_CASE = $(CHECKS_BUILD)/flat_timing_case
own-flat-timing-case:
	rm -rf $(FLAT_TIMING_CASE) && mkdir -p $(FLAT_TIMING_CASE)
	$(CHECKS_CASES)/flat_timing/spef_truncated.sh $(OWN_SLICE_SPEF) $(FLAT_TIMING_CASE)/dct_slice.spef
	! $(CHECKS_DIR)/flat_check.sh flat_timing $(FLAT_TIMING_CASE) \
	  $(OWN_TOP_NETLIST) $(OWN_TOP_SPEF) $(OWN_SLICE_NETLIST) $(FLAT_TIMING_CASE)/dct_slice.spef $(OWN_SLICE_VIEWS)
	grep -Eq '^spef_stitch: FAIL .*(file ends inside net|is wired in the netlist but has no port net)' $(FLAT_TIMING_CASE)/stitch.log
	@echo "flat_timing: the case with a truncated slice SPEF fails, as it must"

# The same without the slice's rsp_flit[0] net, which must fail in the stitch rather
# than time that boundary net on the top's wire alone
FLAT_STITCH_CASE = $(CHECKS_BUILD)/flat_timing_stitch_case
own-flat-timing-stitch-case:
	rm -rf $(FLAT_STITCH_CASE) && mkdir -p $(FLAT_STITCH_CASE)
	$(CHECKS_CASES)/flat_timing/spef_port_net_removed.sh $(OWN_SLICE_SPEF) 'rsp_flit[0]' $(FLAT_STITCH_CASE)/dct_slice.spef
	! $(CHECKS_DIR)/flat_check.sh flat_timing $(FLAT_STITCH_CASE) \
	  $(OWN_TOP_NETLIST) $(OWN_TOP_SPEF) $(OWN_SLICE_NETLIST) $(FLAT_STITCH_CASE)/dct_slice.spef $(OWN_SLICE_VIEWS)
	grep -q '^spef_stitch: FAIL .*port rsp_flit\[0\] is wired in the netlist but has no port net' $(FLAT_STITCH_CASE)/stitch.log
	@echo "flat_timing: the case without the slice's rsp_flit[0] net fails, as it must"

# Shift mode at SS with hold cut between the clocks wholesale, which must fail for want of
# chain 0's scan steps between them
FLAT_CROSSING_CASE = $(CHECKS_BUILD)/flat_timing_crossing_case
own-flat-timing-crossing-case:
	rm -rf $(FLAT_CROSSING_CASE) && mkdir -p $(FLAT_CROSSING_CASE)/sdc
	cp $(CHECKS_ROOT)/flow/dct_top/func.sdc $(FLAT_CROSSING_CASE)/sdc/func.sdc
	sed -f $(CHECKS_CASES)/flat_timing/shift_hold_blanket.sed $(CHECKS_ROOT)/flow/dct_top/shift.sdc \
	  > $(FLAT_CROSSING_CASE)/sdc/shift.sdc
	[ $$(diff $(CHECKS_ROOT)/flow/dct_top/shift.sdc $(FLAT_CROSSING_CASE)/sdc/shift.sdc | grep -c '^>') -eq 2 ]
	! FLAT_SDC_DIR=$(FLAT_CROSSING_CASE)/sdc FLAT_SESSIONS="shift slow" $(CHECKS_DIR)/flat_check.sh flat_timing \
	  $(FLAT_CROSSING_CASE) $(OWN_TOP_NETLIST) $(OWN_TOP_SPEF) $(OWN_SLICE_NETLIST) $(OWN_SLICE_SPEF) $(OWN_SLICE_VIEWS)
	grep -q '^flat_timing: FAIL shift slow: no hold path from core_clk to apb_clk' $(FLAT_CROSSING_CASE)/flat_timing_shift_slow.log
	@echo "flat_timing: the case with hold cut between the clocks in shift fails, as it must"

# core_clk insertion from the corner pin and skew over every sink of the block
own-clock-insertion-skew:
	$(CHECKS_DIR)/flat_check.sh clock_insertion $(CHECKS_BUILD)/clock_insertion_skew \
	  $(OWN_TOP_NETLIST) $(OWN_TOP_SPEF) $(OWN_SLICE_NETLIST) $(OWN_SLICE_SPEF) $(OWN_SLICE_VIEWS)

# The same with the clock pin of u_slice3 open, which must fail on its unclocked registers
CLOCK_CASE = $(CHECKS_BUILD)/clock_insertion_skew_case
own-clock-insertion-skew-case:
	rm -rf $(CLOCK_CASE) && mkdir -p $(CLOCK_CASE)
	sed -f $(CHECKS_CASES)/clock_insertion_skew/slice_clock_open.sed $(OWN_TOP_NETLIST) > $(CLOCK_CASE)/dct_top.v
	! cmp -s $(OWN_TOP_NETLIST) $(CLOCK_CASE)/dct_top.v
	! $(CHECKS_DIR)/flat_check.sh clock_insertion $(CLOCK_CASE) \
	  $(CLOCK_CASE)/dct_top.v $(OWN_TOP_SPEF) $(OWN_SLICE_NETLIST) $(OWN_SLICE_SPEF) $(OWN_SLICE_VIEWS)
	grep -q 'register clock pins get no clock' $(CLOCK_CASE)/clock_insertion_func_slow.log
	@echo "clock_insertion_skew: the case with an open slice clock pin fails, as it must"

# Scan shift through the top's eight chains and every slice chain
own-scan-shift-top:
	$(CHECKS_DIR)/scan_shift.sh $(OWN_TOP_NETLIST) $(OWN_TOP_CHAINS) $(CHECKS_BUILD)/scan_shift_top \
	  $(OWN_SLICE_NETLIST) $(OWN_SLICE_CHAINS)

# Cut chains, at the top and in a slice alone, which must fail
SCAN_CASE = $(CHECKS_BUILD)/scan_shift_case
own-scan-shift-top-case:
	rm -rf $(SCAN_CASE)/top && mkdir -p $(SCAN_CASE)/top
	sed -f $(CHECKS_CASES)/scan_shift/top_chain_cut.sed $(OWN_TOP_NETLIST) > $(SCAN_CASE)/top/dct_top.v
	! cmp -s $(OWN_TOP_NETLIST) $(SCAN_CASE)/top/dct_top.v
	! $(CHECKS_DIR)/scan_shift.sh $(SCAN_CASE)/top/dct_top.v $(OWN_TOP_CHAINS) $(SCAN_CASE)/top/work \
	  $(OWN_SLICE_NETLIST) $(OWN_SLICE_CHAINS)
	grep -q '^scan_shift: chain 3 .* [1-9][0-9]* errors$$' $(SCAN_CASE)/top/work/run.log
	@echo "scan_shift: the top with chain 3 cut fails, as it must"

own-scan-shift-slice-case:
	rm -rf $(SCAN_CASE)/slice && mkdir -p $(SCAN_CASE)/slice
	sed -f $(CHECKS_CASES)/scan_shift/slice_chain_cut.sed $(OWN_SLICE_NETLIST) > $(SCAN_CASE)/slice/dct_slice.v
	! cmp -s $(OWN_SLICE_NETLIST) $(SCAN_CASE)/slice/dct_slice.v
	! $(CHECKS_DIR)/scan_shift.sh $(SCAN_CASE)/slice/dct_slice.v $(OWN_SLICE_CHAINS) $(SCAN_CASE)/slice/work
	grep -q '^scan_shift: chain 1 .* [1-9][0-9]* errors$$' $(SCAN_CASE)/slice/work/run.log
	@echo "scan_shift: the slice with chain 1 cut fails, as it must"
