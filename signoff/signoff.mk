# Sign-off runs. Each partial run gets its own output folder, since a run empties it.

SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-early ci-slice-flow signoff signoff-slice signoff-top

# Landing checks
ci: ci-function ci-slice-flow ci-early
	@echo "ci: all landing checks passed"

ci-function:
	$(SIGNOFF) run signoff/dct_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_function
	$(SIGNOFF) run signoff/dct_slice.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_slice_function

ci-slice-flow: slice-global-place slice-targets slice-synth-repeat slice-synth-repeat-case

ci-early: slice-global-place top-global-place
	$(SIGNOFF) run signoff/dct_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_slice_early
	$(SIGNOFF) run signoff/dct_top.toml --early $(TOP_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_early

# Full sign-off, slice first, since the top needs the slice's pass, then the
# project's own checks on both levels' final views
signoff: signoff-slice signoff-top own-checks own-checks-cases

signoff-slice: slice-final slice-views
	$(SIGNOFF) run signoff/dct_slice.toml -j $(SIGNOFF_JOBS)

signoff-top: top-final top-views top-picture signoff-slice
	$(SIGNOFF) run signoff/dct_top.toml -j $(SIGNOFF_JOBS)
