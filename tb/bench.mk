# Testbench build and runs with Verilator, outside sign-off: make -f tb/bench.mk bench

BENCH_DIR ?= build/bench
BENCH_RTL ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/macros/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
BENCH_TB := tb/dct_bench_pkg.sv tb/dct_model_pkg.sv tb/dct_top_tb.sv
BENCH_RUNS ?= workload latency r1_tracker r2_install r3_victim r4_parked r5_one_slice r6_rsp_credit r8_replay reset_core reset_apb regs
BENCH_PERIOD_NS ?= 1.25
BENCH_BINARY := $(BENCH_DIR)/obj/Vdct_top_tb

# Slice bench, for what only the slice's own pins can show
SLICE_BENCH_RTL ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/macros/*.sv) $(wildcard rtl/slice/*.sv)
SLICE_BENCH_RUNS ?= full_link_queue
SLICE_BENCH_BINARY := $(BENCH_DIR)/slice_obj/Vdct_slice_tb

.PHONY: bench bench-build

# Verilator is always run, since the list of RTL files can change without touching any of them
bench-build:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module dct_top_tb \
	  -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module dct_slice_tb \
	  -Mdir $(BENCH_DIR)/slice_obj $(SLICE_BENCH_RTL) tb/dct_slice_tb.sv > $(BENCH_DIR)/slice_build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/slice_build.log; exit 1; }

# Every run must end with BENCH PASS; the target fails if any run does not
bench: bench-build
	mkdir -p $(BENCH_DIR)/logs
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS) $(addprefix slice_,$(SLICE_BENCH_RUNS)); do \
	  start=$$(date +%s.%N); \
	  case $$run in \
	    slice_*) timeout 120 $(SLICE_BENCH_BINARY) +test=$${run#slice_} +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/$$run.log 2>&1 ;; \
	    *) timeout 120 $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/$$run.log 2>&1 ;; \
	  esac; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v -e '^- ' -e '^FIGURE ' $(BENCH_DIR)/logs/$$run.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' $(BENCH_DIR)/logs/$$run.log; then \
	    result=PASS; \
	  else \
	    result=FAIL; failed=1; \
	  fi; \
	  printf '%-14s %s %6.2f s  %s\n' $$run $$result $$seconds "$$(grep -h '^FIGURE' $(BENCH_DIR)/logs/$$run.log | grep -v '^FIGURE cycles ' | tr '\n' ' ')"; \
	done; \
	echo "total $$(echo "$$(date +%s.%N) - $$total_start" | bc) s"; \
	exit $$failed

# Credit-bound cases of the three top units that load the entry at the write pointer on every
# arrival (tests/cases/credit_bound/credit_bound_tb.sv). A sender that keeps to its credits,
# from random register states and with valid inputs before the first reset, must fire no
# assertion; a sender that sends one flit beyond its credits must fire the unit's assertion.
CREDIT_BOUND_DIR ?= $(BENCH_DIR)/credit_bound
CREDIT_BOUND_RTL = $(filter-out %/dct_reset_sync.sv %/dct_sync.sv,$(wildcard rtl/common/*.sv)) \
  rtl/top/dct_link_in.sv rtl/top/dct_rsp_xbar.sv rtl/top/dct_cmd_merge.sv
CREDIT_BOUND_UNITS = link_in rsp_xbar cmd_merge

.PHONY: credit-bound-cases
credit-bound-cases:
	rm -rf $(CREDIT_BOUND_DIR) && mkdir -p $(CREDIT_BOUND_DIR)
	verilator --binary --timing --assert --x-initial unique -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module credit_bound_tb -Mdir $(CREDIT_BOUND_DIR)/obj $(CREDIT_BOUND_RTL) \
	  tests/cases/credit_bound/credit_bound_tb.sv > $(CREDIT_BOUND_DIR)/build.log 2>&1 \
	  || { tail -40 $(CREDIT_BOUND_DIR)/build.log; exit 1; }
	@for unit in $(CREDIT_BOUND_UNITS); do \
	  for seed in 1 2 3; do \
	    log=$(CREDIT_BOUND_DIR)/$${unit}_credits_$$seed.log; \
	    timeout 60 $(CREDIT_BOUND_DIR)/obj/Vcredit_bound_tb +unit=$$unit +sends=credits \
	      +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || grep -q '%Error' $$log || ! grep -qx "CASE DONE" $$log; then \
	      cat $$log; echo "credit_bound: FAIL $$unit, a sender within its credits (seed $$seed)"; exit 1; \
	    fi; \
	  done; \
	  log=$(CREDIT_BOUND_DIR)/$${unit}_overrun.log; \
	  timeout 60 $(CREDIT_BOUND_DIR)/obj/Vcredit_bound_tb +unit=$$unit +sends=overrun \
	    +verilator+rand+reset+2 +verilator+seed+1 > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q "%Error.*dct_$$unit: .*(credit overrun)" $$log \
	     || [ $$(grep -c '%Error.*(credit overrun)' $$log) -ne 1 ]; then \
	    cat $$log; echo "credit_bound: FAIL $$unit, a sender beyond its credits did not fire the assertion once"; exit 1; \
	  fi; \
	  echo "credit_bound: $$unit quiet within its credits (3 random starts), fires once beyond them"; \
	done
	@echo "credit_bound: PASS"
