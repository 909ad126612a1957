ifeq ($(filter flow/flow.mk,$(MAKEFILE_LIST)),)
include flow/flow.mk
endif
include tools/equiv.mk

SIGNOFF_CONFIG := signoff/pebble_trk.toml
CHECK_BUILD := $(FLOW_BUILD)/checks
MODE_SDCS := constraints/pebble_trk_func.sdc constraints/pebble_trk_shift.sdc constraints/pebble_trk_mbist.sdc $(FLOW_SDC)
CHECK_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
BAD_PLACEMENT := tests/cases/placement_bad
CI_STEPS := signoff-bench bench-lanes16 flow-place place-check equiv signoff-early flow-check

# $(1): DEF, $(2): mode SDC files, $(3): log folder. Every check runs, then the step fails on any fault.
define check_placement
	mkdir -p $(3); faults=0; \
	export CHECK_LEFS="$(LEFS)" CHECK_LIBS="$(CHECK_LIBS)" CHECK_DEF=$(1); \
	$(LAYOUT_RUN) scripts/check_layout.tcl > $(3)/layout.log 2>&1 || faults=$$((faults + 1)); \
	grep -E '^(FAIL|note|layout)' $(3)/layout.log || tail -5 $(3)/layout.log; \
	for sdc in $(2); do \
	  log=$(3)/$$(basename $$sdc .sdc).log; \
	  CHECK_SDC=$$sdc $(LAYOUT_RUN) scripts/check_constraints.tcl > $$log 2>&1 || faults=$$((faults + 1)); \
	  grep -E -A 12 '^(FAIL|constraints)' $$log || tail -5 $$log; \
	done; \
	echo "placement check of $(1): $$faults of $(words $(2) x) parts failed"; \
	test $$faults -eq 0
endef

.PHONY: ci signoff-bench place-check place-check-bad signoff-early

# the testbench with coverage and mutants
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

place-check: $(DEFS)/3_5_place_dp.def
	$(call check_placement,$<,$(MODE_SDCS),$(CHECK_BUILD))

# A damaged copy of the placed layout and a broken mode SDC must each trip their check.
place-check-bad: $(DEFS)/3_5_place_dp.def
	mkdir -p $(CHECK_BUILD)/bad
	CHECK_LEFS="$(LEFS)" CHECK_LIBS="$(CHECK_LIBS)" CHECK_DEF=$< DAMAGED_DEF=$(CHECK_BUILD)/bad/damaged.def \
	  $(LAYOUT_RUN) $(BAD_PLACEMENT)/damage.tcl > $(CHECK_BUILD)/bad/damage.log 2>&1
	! ( $(call check_placement,$(CHECK_BUILD)/bad/damaged.def,$(BAD_PLACEMENT)/mode.sdc,$(CHECK_BUILD)/bad) )
	for kind in placement macro supply constraints unconstrained; do \
	  cat $(CHECK_BUILD)/bad/*.log | grep -q "^FAIL $$kind:" || { echo "no $$kind fault was reported"; exit 1; }; \
	done
	@echo "placement check failed on the damaged layout and SDC, as it must"

signoff-early: $(DEFS)/3_5_place_dp.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# Steps after placement need its layout, so they are marked failed, not run, when the flow stops.
ci:
	@passed=0; failed=0; summary=""; placement_failed=""; ci_start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; start=$$(date +%s); \
	  if [ $$step != signoff-bench ] && [ $$step != flow-place ] && [ -n "$$placement_failed" ]; then \
	    result="FAIL (not run: the flow did not reach placement)"; \
	  elif $(MAKE) --no-print-directory $$step; then \
	    result=pass; \
	  else \
	    result=FAIL; [ $$step = flow-place ] && placement_failed=1; \
	  fi; \
	  case $$result in pass) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	  line=$$(printf '%-14s %-6s s  %s' $$step $$(( $$(date +%s) - start )) "$$result"); \
	  echo "==== $$line"; summary="$$summary$$line\n"; \
	done; \
	printf '\n%b' "$$summary"; echo "total $$(( $$(date +%s) - ci_start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
