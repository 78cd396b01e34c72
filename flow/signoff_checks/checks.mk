# The project's own checks beside signoff, included by the top Makefile

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
CHECKS_DIR = $(CHECKS_ROOT)/flow/signoff_checks
CHECKS_BUILD = $(CHECKS_ROOT)/build/own_checks
CHECKS_CASES = $(CHECKS_ROOT)/tests/cases

.PHONY: own-checks own-checks-cases
.PHONY: own-four-state-reset own-four-state-reset-case

own-checks: own-four-state-reset

own-checks-cases: own-four-state-reset-case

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
