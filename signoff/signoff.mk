# Sign-off runs. Each partial run gets its own output folder, since a run empties it.

SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-slice signoff-top

# Landing checks. The parts run side by side as far as their inputs allow, each with its
# output in build/ci/PART.log, so that a part's verdict or failure shows once and whole.
# CI_CORES defaults to the machine's cores (those that this process may use). The flow
# parts take a quarter of them for their threads and the function checks the rest.
CI_CORES ?= $(shell nproc)
CI_FLOW_THREADS = $(shell echo $$(( ($(CI_CORES) + 1) / 4 > 1 ? ($(CI_CORES) + 1) / 4 : 1 )))
CI_FUNCTION_CORES = $(shell echo $$(( $(CI_CORES) - $(CI_FLOW_THREADS) > 1 ? $(CI_CORES) - $(CI_FLOW_THREADS) : 1 )))
CI_LOGS = $(BUILD)/ci
CI_FUNCTION_CHECKS = lock,design,bench,mutants,coverage
CI_SLICE_CHECKS = lock,design

# Flow steps run one at a time inside a part, as make ci ran them before. The metrics
# reports are only read by people, and skipping them leaves every database as it was.
ci_flow = $(MAKE) --no-print-directory -j1 -S $(1) \
  FLOW_THREADS=$(CI_FLOW_THREADS) TOP_THREADS=$(CI_FLOW_THREADS) SKIP_REPORT_METRICS=1

# $(call ci_part,PART,COMMAND)
define ci_part
@mkdir -p $(CI_LOGS); start=$$(date +%s); \
if $(2) > $(CI_LOGS)/$(1).log 2>&1; then \
  grep -E '^(PASS|OPEN|N/A|SIGNOFF|figures:|place_check: PASS|target_check: PASS)|^ +note:' $(CI_LOGS)/$(1).log || true; \
  echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s"; \
else \
  status=$$?; cat $(CI_LOGS)/$(1).log; \
  echo "ci: $(1) FAILED (exit $$status) after $$(( $$(date +%s) - start )) s"; exit 1; \
fi
endef

CI_PARTS = ci-top-function ci-slice-function ci-credit-bound ci-check-free-netlist ci-eco-repeater ci-slice-synth-repeat \
  ci-slice-floorplan ci-slice-abstract ci-slice-place ci-slice-place-check ci-slice-targets ci-slice-early \
  ci-top-abstract ci-top-synth ci-top-floorplan ci-top-place ci-top-place-check ci-top-early

.PHONY: ci ci-parts ci-function ci-slice-flow ci-top-flow ci-early $(CI_PARTS)

# -k lets every part that does not need a failed one finish, so that one run shows every failure
ci:
	@echo "ci: CI_CORES=$(CI_CORES), signoff -j $(CI_FUNCTION_CORES) for the function checks, NUM_CORES=$(CI_FLOW_THREADS) for the flow"
	@rm -rf $(CI_LOGS)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) ci-parts; then \
	  echo "ci: all landing checks passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "ci: landing checks FAILED after $$(( $$(date +%s) - start )) s"; exit 1; \
	fi

ci-parts: $(CI_PARTS)
ci-function: ci-top-function ci-slice-function
ci-slice-flow: ci-slice-place-check ci-slice-targets ci-slice-synth-repeat ci-slice-abstract
ci-top-flow: ci-top-place-check
ci-early: ci-slice-early ci-top-early

# Function
ci-top-function:
	$(call ci_part,$@,$(SIGNOFF) run signoff/dct_top.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_CORES) --out $(BUILD)/signoff/ci_top_function)

ci-slice-function:
	$(call ci_part,$@,$(SIGNOFF) run signoff/dct_slice.toml --only $(CI_SLICE_CHECKS) -j 1 --out $(BUILD)/signoff/ci_slice_function)

# The credit-bound cases of the three top units (tests/cases/credit_bound)
ci-credit-bound:
	$(call ci_part,$@,$(MAKE) --no-print-directory -f tb/bench.mk credit-bound-cases)

# Simulation checks leave the netlist as it is without them, and the check's broken cases
ci-check-free-netlist:
	$(call ci_part,$@,$(MAKE) --no-print-directory own-check-free-netlist own-check-free-netlist-cases)

# The routed ECO's repeater cases, on the run-time kit that the floorplan part makes
ci-eco-repeater: ci-slice-floorplan
	$(call ci_part,$@,$(MAKE) --no-print-directory own-eco-repeater-cases)

# Slice through global placement, then its checks side by side
ci-slice-floorplan:
	$(call ci_part,$@,$(call ci_flow,slice-pdn))

# Synthesis twice, which must give the same netlist, and the compare's broken case.
# It waits for the floorplan part, which makes the run-time kit that both need.
ci-slice-synth-repeat: ci-slice-floorplan
	$(call ci_part,$@,$(call ci_flow,slice-synth-repeat slice-synth-repeat-case))

# The final slice LEF from the floorplan, and its check's broken cases
ci-slice-abstract: ci-slice-floorplan
	$(call ci_part,$@,$(call ci_flow,slice-abstract slice-abstract-check-case SLICE_ABSTRACT_CASE_LEF=$(SLICE_ABSTRACT_FINAL)))

ci-slice-place: ci-slice-floorplan
	$(call ci_part,$@,$(call ci_flow,slice-orfs-3_3_place_gp))

ci-slice-place-check: ci-slice-place
	$(call ci_part,$@,$(call ci_flow,slice-place-check))

ci-slice-targets: ci-slice-place
	$(call ci_part,$@,$(call ci_flow,slice-targets))

ci-slice-early: ci-slice-place
	$(call ci_part,$@,$(SIGNOFF) run signoff/dct_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb -j $(CI_FLOW_THREADS) --out $(BUILD)/signoff/ci_slice_early)

# Top. Its abstract of the slice comes from the slice's global placement, where the slice's
# chains are stitched: each top chain continues from a slice's scan_out, which has no timing
# arc in a floorplan's model, and the top's place check fails on the unconstrained scan inputs
# behind it. The abstract is made as the top's synthesis makes it, by flow.mk alone. Its steps
# are then called by their ORFS targets, since the flow's own top targets would make it again.
ci-top-abstract: ci-slice-place
	$(call ci_part,$@,$(MAKE) --no-print-directory -j1 -S -f flow/flow.mk top-abstract TOP_THREADS=$(CI_FLOW_THREADS) \
	  SLICE_ABSTRACT_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb)

ci-top-synth: ci-top-abstract
	$(call ci_part,$@,$(call ci_flow,top-orfs-synth))

ci-top-floorplan: ci-top-synth
	$(call ci_part,$@,$(call ci_flow,top-orfs-floorplan))

ci-top-place: ci-top-floorplan
	$(call ci_part,$@,$(call ci_flow,top-orfs-3_3_place_gp))

ci-top-place-check: ci-top-place
	$(call ci_part,$@,$(call ci_flow,top-place-check))

# The top's early run comes last, when the other parts have ended, so it takes every core
ci-top-early: ci-top-place
	$(call ci_part,$@,$(SIGNOFF) run signoff/dct_top.toml --early $(TOP_RESULTS)/3_3_place_gp.odb -j $(CI_CORES) --out $(BUILD)/signoff/ci_top_early)

# Full sign-off, slice first, since the top needs the slice's pass, then the
# project's own checks on both levels' final views
signoff: signoff-slice signoff-top own-checks own-checks-cases

signoff-slice: slice-final slice-views
	$(SIGNOFF) run signoff/dct_slice.toml -j $(SIGNOFF_JOBS)

signoff-top: top-final top-views top-picture signoff-slice
	$(SIGNOFF) run signoff/dct_top.toml -j $(SIGNOFF_JOBS)
