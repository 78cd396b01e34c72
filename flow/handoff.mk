# Hand-off to chip integration: the final files of both levels, collected from
# the build that make signoff made, with a manifest for each level

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# HANDOFF_BUILD is only read. HANDOFF_DIR gets a folder for each level.
HANDOFF_BUILD ?= $(HANDOFF_ROOT)/build
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff

# Final database and views of each level, the ECO variants that sign-off reads
HANDOFF_SLICE_VIEWS ?= $(HANDOFF_BUILD)/dct_slice_be/views
HANDOFF_SLICE_ODB ?= $(HANDOFF_BUILD)/dct_slice_be/results/asap7/dct_slice/eco/6_final.odb
HANDOFF_SLICE_VT_MIX ?= $(HANDOFF_SLICE_VIEWS)/dct_slice_vt_mix.txt
HANDOFF_TOP_VIEWS ?= $(HANDOFF_BUILD)/dct_top_be/views
HANDOFF_TOP_ODB ?= $(HANDOFF_BUILD)/dct_top_be/results/asap7/dct_top/eco/6_final.odb
HANDOFF_TOP_VT_MIX ?= $(HANDOFF_TOP_VIEWS)/dct_top_vt_mix.txt

# Files of each level, as NAME=SOURCE
# The slice has one SDC for both modes (SIGNOFF_MODE picks one). Each level has
# one SPEF, since the kit's extraction rules hold a single RC corner.
HANDOFF_SLICE_FILES = \
  dct_slice.odb=$(HANDOFF_SLICE_ODB) \
  dct_slice.gds=$(HANDOFF_SLICE_VIEWS)/dct_slice.gds \
  dct_slice.lef=$(HANDOFF_SLICE_VIEWS)/dct_slice.lef \
  dct_slice_slow.lib=$(HANDOFF_SLICE_VIEWS)/dct_slice_slow.lib \
  dct_slice_typical.lib=$(HANDOFF_SLICE_VIEWS)/dct_slice_typical.lib \
  dct_slice_fast.lib=$(HANDOFF_SLICE_VIEWS)/dct_slice_fast.lib \
  dct_slice.v=$(HANDOFF_SLICE_VIEWS)/dct_slice.v \
  dct_slice.spef=$(HANDOFF_SLICE_VIEWS)/dct_slice.spef \
  dct_slice.sdc=$(HANDOFF_ROOT)/flow/dct_slice/dct_slice.sdc \
  dct_slice_pin_order.txt=$(HANDOFF_SLICE_VIEWS)/dct_slice_pin_order.txt \
  dct_slice_vt_mix.txt=$(HANDOFF_SLICE_VT_MIX)

HANDOFF_TOP_FILES = \
  dct_top.odb=$(HANDOFF_TOP_ODB) \
  dct_top.gds=$(HANDOFF_TOP_VIEWS)/dct_top.gds \
  dct_top.lef=$(HANDOFF_TOP_VIEWS)/dct_top.lef \
  dct_top_slow.lib=$(HANDOFF_TOP_VIEWS)/dct_top_slow.lib \
  dct_top_typical.lib=$(HANDOFF_TOP_VIEWS)/dct_top_typical.lib \
  dct_top_fast.lib=$(HANDOFF_TOP_VIEWS)/dct_top_fast.lib \
  dct_top.v=$(HANDOFF_TOP_VIEWS)/dct_top.v \
  dct_top.spef=$(HANDOFF_TOP_VIEWS)/dct_top.spef \
  dct_top_func.sdc=$(HANDOFF_ROOT)/flow/dct_top/func.sdc \
  dct_top_shift.sdc=$(HANDOFF_ROOT)/flow/dct_top/shift.sdc \
  dct_top_pin_order.txt=$(HANDOFF_TOP_VIEWS)/dct_top_pin_order.txt \
  dct_top_vt_mix.txt=$(HANDOFF_TOP_VT_MIX)

.PHONY: handoff handoff-slice handoff-top handoff-cases

handoff_slice = $(call handoff_level,dct_slice,$(HANDOFF_SLICE_FILES),$(HANDOFF_SLICE_ODB),$(HANDOFF_SLICE_VIEWS),$(HANDOFF_SLICE_VT_MIX),flow/dct_slice/dct_slice.sdc)
handoff_top = $(call handoff_level,dct_top,$(HANDOFF_TOP_FILES),$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_VIEWS),$(HANDOFF_TOP_VT_MIX),flow/dct_top/func.sdc)

# A failed level leaves no folder, and make handoff starts from an empty HANDOFF_DIR
handoff:
	@rm -rf $(HANDOFF_DIR)
	$(handoff_slice)
	$(handoff_top)

handoff-slice:
	$(handoff_slice)

handoff-top:
	$(handoff_top)

# One level: $(call handoff_level,LEVEL,FILES,DATABASE,VIEWS,VT_MIX,VIEWS_SDC)
# It fails on an SLVT count above zero and on a missing or empty file. It also
# fails on a view older than the database, or on a pin order or views SDC
# (VIEWS_SDC less its drivers, loads and derates) that differs from this
# checkout's, because such a view was built from another database or commit.
define handoff_level
	@rm -rf $(HANDOFF_DIR)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1)

	@fail() { echo "handoff: FAIL $(1): $$*" >&2; rm -rf $(HANDOFF_DIR)/$(1); exit 1; }; \
	target=$(HANDOFF_DIR)/$(1); \
	\
	report=$(5); \
	[ -s "$$report" ] || fail "Vt mix report $$report is missing or empty"; \
	count() { awk -v flavour=$$1 '$$1 == flavour && $$2 ~ /^[0-9]+$$/ { found++; value = $$2 } END { if (found == 1) print value }' "$$report"; }; \
	rvt=$$(count RVT); lvt=$$(count LVT); slvt=$$(count SLVT); \
	[ -n "$$rvt" ] && [ -n "$$lvt" ] && [ -n "$$slvt" ] || fail "Vt mix report $$report has no single RVT, LVT and SLVT count"; \
	[ "$$slvt" -eq 0 ] || fail "Vt mix report $$report counts $$slvt SLVT instances"; \
	grep -q '^vt_mix: PASS' "$$report" || fail "Vt mix report $$report has no PASS line"; \
	\
	for entry in $(2); do \
	  name=$${entry%%=*}; source=$${entry#*=}; \
	  [ -e "$$source" ] || fail "$$name: $$source is missing"; \
	  [ -s "$$source" ] || fail "$$name: $$source is empty"; \
	  case $$source in $(4)/*) [ ! "$$source" -ot $(3) ] || fail "$$name: $$source is older than the database $(3)";; esac; \
	  cp "$$source" $$target/$$name || fail "$$name: $$source could not be copied"; \
	done; \
	\
	cmp -s $(4)/$(1)_pin_order.txt $(HANDOFF_ROOT)/flow/$(1)/pin_order.txt \
	  || fail "the build's pin order $(4)/$(1)_pin_order.txt differs from flow/$(1)/pin_order.txt"; \
	[ -s $(4)/$(1)_views.sdc ] || fail "$(4)/$(1)_views.sdc, the SDC of the views, is missing"; \
	grep -v -E '^[[:space:]]*(set_driving_cell|set_load|set_timing_derate)\b' $(HANDOFF_ROOT)/$(6) | cmp -s - $(4)/$(1)_views.sdc \
	  || fail "the views were written from another SDC than $(6)"; \
	\
	commit=$$(git -C $(HANDOFF_ROOT) rev-parse HEAD) || fail "no commit at $(HANDOFF_ROOT)"; \
	changed=$$(git -C $(HANDOFF_ROOT) status --porcelain | wc -l); \
	if [ "$$changed" -eq 0 ]; then state="worktree clean"; else state="worktree not clean, $$changed paths changed or untracked"; fi; \
	\
	content() { \
	  case $$1 in \
	    *.odb) echo "final database" ;; \
	    *.gds) echo "layout, with the SRAMs as empty cells" ;; \
	    *.lef) echo "abstract" ;; \
	    *.lib) awk -v corner=$$(basename $$1 .lib | sed 's/.*_//') -F '[:;]' \
	      '/nom_voltage/ { volts = $$2 + 0 } /nom_temperature/ { degrees = $$2 + 0 } \
	       END { printf "timing model, %s corner (%.2f V, %d C)\n", corner, volts, degrees }' $$target/$$1 ;; \
	    *.v) echo "netlist" ;; \
	    *.spef) echo "parasitics of the one RC corner, for the slow, typical and fast corners" ;; \
	    *_func.sdc) echo "constraints, functional mode" ;; \
	    *_shift.sdc) echo "constraints, scan shift" ;; \
	    *.sdc) echo "constraints, functional mode and scan shift" ;; \
	    *_pin_order.txt) echo "pin order" ;; \
	    *_vt_mix.txt) echo "Vt mix" ;; \
	  esac; \
	}; \
	{ \
	  echo "$(1) hand-off"; \
	  echo "commit $$commit ($$state)"; \
	  echo "build $(HANDOFF_BUILD)"; \
	  echo "Vt mix: RVT $$rvt, LVT $$lvt, SLVT $$slvt of the instances in the database, fill and tap cells included"; \
	  echo "SPEF: the slow, typical and fast corners have no SPEF of their own. The kit's extraction rules hold a single RC corner, and the flow and sign-off time every corner with $(1).spef."; \
	  echo; \
	  printf '%12s  %-64s  %-24s  %s\n' bytes sha256 file content; \
	  for entry in $(2); do \
	    name=$${entry%%=*}; \
	    printf '%12d  %-64s  %-24s  %s\n' $$(stat -c %s $$target/$$name) $$(sha256sum $$target/$$name | cut -d ' ' -f 1) $$name "$$(content $$name)"; \
	  done; \
	  echo; \
	  echo "sources"; \
	  for entry in $(2); do printf '  %-24s  %s\n' $${entry%%=*} $${entry#*=}; done; \
	} > $$target/MANIFEST.txt || fail "the manifest could not be written"; \
	echo "handoff: $(1): $(words $(2)) files in $$target, SLVT 0, $$commit ($$state)"
endef

# Failing inputs: a level whose typical view is missing, and a Vt mix report
# that counts SLVT instances. The case build is a tree of links to HANDOFF_BUILD.
HANDOFF_CASES = $(HANDOFF_ROOT)/build/handoff_cases
handoff-cases:
	rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)/build/dct_slice_be/views
	for file in $(HANDOFF_SLICE_VIEWS)/*; do ln -s $$file $(HANDOFF_CASES)/build/dct_slice_be/views/; done
	rm $(HANDOFF_CASES)/build/dct_slice_be/views/dct_slice_typical.lib
	! $(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/flow/handoff.mk handoff-slice \
	  HANDOFF_SLICE_VIEWS=$(HANDOFF_CASES)/build/dct_slice_be/views HANDOFF_SLICE_ODB=$(HANDOFF_SLICE_ODB) \
	  HANDOFF_DIR=$(HANDOFF_CASES)/missing 2> $(HANDOFF_CASES)/missing.log
	cat $(HANDOFF_CASES)/missing.log
	grep -q '^handoff: FAIL dct_slice: dct_slice_typical.lib: .* is missing$$' $(HANDOFF_CASES)/missing.log
	! $(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/flow/handoff.mk handoff-slice \
	  HANDOFF_SLICE_VT_MIX=$(HANDOFF_ROOT)/tests/cases/handoff/vt_mix_slvt.txt \
	  HANDOFF_DIR=$(HANDOFF_CASES)/slvt 2> $(HANDOFF_CASES)/slvt.log
	cat $(HANDOFF_CASES)/slvt.log
	grep -q '^handoff: FAIL dct_slice: Vt mix report .* counts 3 SLVT instances$$' $(HANDOFF_CASES)/slvt.log
	@echo "handoff: the missing view and the SLVT count both fail, as they must"
