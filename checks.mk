ifeq ($(filter flow/flow.mk,$(MAKEFILE_LIST)),)
include flow/flow.mk
endif
ifeq ($(filter tools/sim.mk,$(MAKEFILE_LIST)),)
include tools/sim.mk
endif

CHECKS_STAGE ?= placed
CHECKS_DIR := build/checks
CHECKS_OUT := $(CHECKS_DIR)/$(CHECKS_STAGE)
CHECKS_CPUS := 12-14
CHECKS_TIMEOUT := 1800
CHECKS_OPENROAD = timeout $(CHECKS_TIMEOUT) taskset -c $(CHECKS_CPUS) openroad -no_splash -exit -threads 3
CHECKS_PYTHON = timeout $(CHECKS_TIMEOUT) python3

# Flow outputs are named by their absolute paths, which no flow rule matches, so a check
# reads the layout as it was built and fails on a missing file instead of starting the flow.
CHECKS_FLOW := $(abspath $(FLOW_BUILD))
CHECKS_SYNTH_NETLIST := $(CHECKS_FLOW)/synth/pebble_trk.v
CHECKS_PLACED_DEF := $(CHECKS_FLOW)/def/3_5_place_dp.def

# placed design, or the routed one with its own netlist and extracted parasitics
CHECKS_SOURCES :=
CHECKS_GDS := $(CHECKS_FLOW)/final/pebble_trk_eco.gds
ifeq ($(CHECKS_STAGE),final)
CHECKS_DEF := $(CHECKS_FLOW)/def/7_eco.def
CHECKS_NETLIST := $(CHECKS_FLOW)/final/pebble_trk_eco.v
CHECKS_SPEF := $(CHECKS_OUT)/pebble_trk.spef
else ifeq ($(CHECKS_STAGE),placed)
CHECKS_DEF := $(CHECKS_PLACED_DEF)
CHECKS_NETLIST := $(CHECKS_OUT)/pebble_trk.v
CHECKS_SPEF :=
else
$(error CHECKS_STAGE is placed or final, not $(CHECKS_STAGE))
endif
CHECKS_DESIGN := $(CHECKS_SOURCES)design.json
CHECKS_RTL := $(CHECKS_SOURCES)rtl/trk_pkg.sv $(filter-out $(CHECKS_SOURCES)rtl/trk_pkg.sv,$(wildcard $(CHECKS_SOURCES)rtl/*.sv))
CHECKS_BENCH := $(CHECKS_SOURCES)tb/pebble_trk_tb.sv $(CHECKS_SOURCES)tb/activity_tb.sv

CHECKS_SCAN_REPORT ?= $(CHECKS_FLOW)/orfs/logs/ihp-sg13g2/pebble_trk/base/3_3_place_gp.log
CHECKS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECKS_MACRO_MODELS := tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v
CHECKS_RTL_MODELS := $(CHECKS_MACRO_MODELS) tb/models/sg13g2_slgcp_1.v
CHECKS_TYPICAL_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
CHECKS_IR_DIR ?= $(CHECKS_OUT)/ir
CHECKS_WORKLOADS := full quarter idle

.PHONY: checks check-scan check-mbist-netlist check-xprop check-xprop-layout check-gating check-power check-enables \
  check-tm2 check-pins check-ir-picture checks-bad check-scan-bad check-mbist-netlist-bad check-xprop-bad \
  check-gating-bad check-power-bad check-enables-bad check-tm2-bad check-pins-bad check-ir-picture-bad \
  check-clock-tree check-clock-tree-bad check-xprop-layout-bad check-mutant-trace check-mutant-trace-bad check-wells check-wells-bad check-scan-hops check-scan-hops-bad \
  check-spares check-spares-bad bench-lanes16

.PRECIOUS: $(CHECKS_OUT)/sim/%.f $(CHECKS_OUT)/sim/%.log $(CHECKS_OUT)/sim/%.window $(CHECKS_OUT)/sim/%.vcd \
  $(CHECKS_OUT)/power/%.log

CHECKS_TARGETS := check-scan check-scan-hops check-mbist-netlist check-xprop check-gating check-power check-enables \
  check-tm2 check-pins check-ir-picture check-spares
# routed layouts only: the clock tree, and the four-state check on the routed netlist
ifeq ($(CHECKS_STAGE),final)
CHECKS_TARGETS += check-clock-tree check-xprop-layout check-mutant-trace
endif

# Every check runs, and the step fails after the summary if any of them failed.
define run_checks
	@passed=0; failed=0; summary=""; \
	for step in $(1); do \
	  echo "==== $$step ($(CHECKS_STAGE))"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then \
	    result=pass; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  summary="$$summary$$(printf '%-22s %5s s  %s' $$step $$(( $$(date +%s) - start )) $$result)\n"; \
	done; \
	printf '\n%b' "$$summary"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

checks:
	$(call run_checks,$(CHECKS_TARGETS))

checks-bad:
	$(call run_checks,$(addsuffix -bad,$(CHECKS_TARGETS)))

$(CHECKS_DIR)/placed/pebble_trk.v: $(CHECKS_PLACED_DEF) scripts/def_netlist.tcl
	mkdir -p $(@D)
	CHECK_LEFS="$(LEFS)" CHECK_DEF=$< CHECK_NETLIST=$@ $(CHECKS_OPENROAD) scripts/def_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || (tail -20 $(@D)/netlist.log; rm -f $@; exit 1)

# scan shift through every chain
define scan_shift
	mkdir -p $(dir $(3)) && \
	printf '%s\n' $(CHECKS_CELLS) $(CHECKS_MACRO_MODELS) $(1) tb/scan_shift_tb.sv > $(3).f && \
	lengths=$$(python3 scripts/scan_chains.py $(2)) && \
	{ $(SIM_RUN) $(call SIM_FILES,$(3).f) $(call SIM_TOP,scan_shift_tb) $(SIM_NETLIST_OPTIONS) $$lengths > $(3).log 2>&1; \
	status=$$?; grep -E '^chain|SCAN' $(3).log; tail -1 $(3).log | grep -qx 'SCAN PASS' && test $$status -eq 0; }
endef

check-scan: $(CHECKS_NETLIST) $(CHECKS_SCAN_REPORT)
	$(call scan_shift,$<,$(CHECKS_SCAN_REPORT),$(CHECKS_OUT)/scan/shift)

check-scan-bad: $(CHECKS_NETLIST)
	! ( $(call scan_shift,$<,tests/cases/scan_shift_bad/stitch.log,$(CHECKS_OUT)/bad/scan) )
	@echo "scan shift failed on the wrong chain lengths, as it must"

# MBIST march on the netlist: one clean run, then one run for each macro with a stuck bit
# (instance:bit:value), spread over both halves of the word and both values
CHECKS_MBIST_FAULTS := u_wbank0:0:1 u_wbank1:9:0 u_wbank2:18:1 u_wbank3:27:0 u_wbank4:36:1 u_wbank5:45:0 \
  u_wbank6:54:1 u_wbank7:63:0 u_tmpl0:5:1 u_tmpl1:58:0 u_ttab0:31:1 u_ttab1:32:0
CHECKS_MBIST_JOBS := 2
mbist_fault_args = $(word 1,$(1)) +sram_fault=$(word 1,$(1)) +sram_fault_bit=$(word 2,$(1)) \
  +sram_fault_value=$(word 3,$(1)) +expect_fail=1

# Every run is kept and judged, so one failing run still leaves the others' figures.
define mbist_netlist
	mkdir -p $(2) && \
	printf '%s\n' $(CHECKS_CELLS) $(CHECKS_MACRO_MODELS) $(1) tb/mbist_netlist_tb.sv > $(2)/mbist.f && \
	{ printf '%s\n' "clean +expect_fail=0" \
	  $(foreach fault,$(CHECKS_MBIST_FAULTS),"$(call mbist_fault_args,$(subst :, ,$(fault)))") | \
	xargs -P $(CHECKS_MBIST_JOBS) -L 1 sh -c '$(SIM_RUN) $(call SIM_FILES,$(2)/mbist.f) \
	  $(call SIM_TOP,mbist_netlist_tb) $(SIM_NETLIST_OPTIONS) "$$@" > $(2)/$$0.log 2>&1'; \
	status=$$?; failed=0; \
	for run in clean $(foreach fault,$(CHECKS_MBIST_FAULTS),$(word 1,$(subst :, ,$(fault)))); do \
	  if tail -1 $(2)/$$run.log | grep -qx 'MBIST PASS'; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-9s %-5s %s\n' $$run $$result "$$(grep -h 'mbist_done rose' $(2)/$$run.log)"; \
	done; \
	echo "$$failed of $(words clean $(CHECKS_MBIST_FAULTS)) MBIST runs failed"; test $$failed -eq 0 && test $$status -eq 0; }
endef

check-mbist-netlist: $(CHECKS_NETLIST)
	$(call mbist_netlist,$<,$(CHECKS_OUT)/mbist)

# a netlist copy whose u_ttab1 collar can never flag a miscompare
check-mbist-netlist-bad: $(CHECKS_NETLIST)
	mkdir -p $(CHECKS_DIR)/bad/mbist
	sed -e '/\\u_ttab1\.bist_fail\$$/,/;/ s/\.D([^)]*)/.D(1'\''b0)/' $< > $(CHECKS_DIR)/bad/mbist/pebble_trk_tied.v
	grep -A5 '\\u_ttab1\.bist_fail\$$' $(CHECKS_DIR)/bad/mbist/pebble_trk_tied.v | grep -qF ".D(1'b0)"
	! ( $(call mbist_netlist,$(CHECKS_DIR)/bad/mbist/pebble_trk_tied.v,$(CHECKS_DIR)/bad/mbist) )
	tail -1 $(CHECKS_DIR)/bad/mbist/clean.log | grep -qx 'MBIST PASS'
	! tail -1 $(CHECKS_DIR)/bad/mbist/u_ttab1.log | grep -qx 'MBIST PASS'
	@echo "MBIST failed on the netlist with the u_ttab1 fail bit tied low, as it must"

# control outputs known after reset, four-state
define xprop
	mkdir -p $(dir $(3)) && \
	printf '%s\n' $(1) tb/xcheck_tb.sv > $(3).f && \
	{ $(SIM_RUN) $(call SIM_FILES,$(3).f) $(call SIM_TOP,xcheck_tb) $(2) > $(3).log 2>&1; \
	status=$$?; grep -E 'samples|XCHECK|ERROR' $(3).log; tail -1 $(3).log | grep -qx 'XCHECK PASS' && test $$status -eq 0; }
endef

check-xprop: $(CHECKS_SYNTH_NETLIST)
	$(call xprop,$(CHECKS_RTL) $(CHECKS_RTL_MODELS),,$(CHECKS_DIR)/xprop/rtl)
	$(call xprop,$(CHECKS_CELLS) $(CHECKS_MACRO_MODELS) $<,$(SIM_NETLIST_OPTIONS),$(CHECKS_DIR)/xprop/synth)

check-xprop-layout: $(CHECKS_NETLIST)
	$(call xprop,$(CHECKS_CELLS) $(CHECKS_MACRO_MODELS) $<,$(SIM_NETLIST_OPTIONS),$(CHECKS_OUT)/xprop/layout)

check-xprop-layout-bad: check-xprop-bad

check-xprop-bad:
	! ( $(call xprop,$(CHECKS_CELLS) $(CHECKS_MACRO_MODELS) tests/cases/xcheck_bad/pebble_trk.v,$(SIM_NETLIST_OPTIONS),$(CHECKS_DIR)/bad/xprop) )
	@echo "four-state check failed on the netlist with an unreset output, as it must"

# share of flops behind clock gates
check-gating: $(CHECKS_NETLIST)
	$(CHECKS_PYTHON) scripts/gated_flops.py $<

check-gating-bad:
	! $(CHECKS_PYTHON) scripts/gated_flops.py tests/cases/gated_flops_bad/netlist.v
	@echo "gated flop share failed on the netlist with ungated flops, as it must"
	mkdir -p $(CHECKS_DIR)/bad
	! $(CHECKS_PYTHON) scripts/gated_flops.py tests/cases/gated_flops_spare_bad/netlist.v > $(CHECKS_DIR)/bad/gated_spares.txt
	grep -q '^flops 3, behind a clock gate 2, .* 1 spare flops with a tied clock left out$$' $(CHECKS_DIR)/bad/gated_spares.txt
	@echo "gated flop share left out the tied spare flop and failed on a spare-named flop on a live clock, as it must"

# workload runs on the layout's netlist: figures first, then the window with its activity
$(CHECKS_OUT)/sim/%.f: $(CHECKS_NETLIST)
	mkdir -p $(@D)
	printf '%s\n' $(CHECKS_SOURCES)rtl/trk_pkg.sv $(CHECKS_CELLS) $(CHECKS_MACRO_MODELS) $< $(CHECKS_BENCH) > $@

$(CHECKS_OUT)/sim/%.log: $(CHECKS_OUT)/sim/%.f $(CHECKS_BENCH)
	$(SIM_RUN) $(call SIM_FILES,$<) $(call SIM_TOP,activity_tb) $(SIM_NETLIST_OPTIONS) +test=$(subst quarter,quarter_load,$(subst full,full_load,$*)) \
	  > $@.part 2>&1 || (tail -20 $@.part; exit 1)
	mv $@.part $@

$(CHECKS_OUT)/sim/%.window: $(CHECKS_OUT)/sim/%.log scripts/sim_window.py
	python3 scripts/sim_window.py $< frame_start_ns frame_end_ns > $@.part && mv $@.part $@

$(CHECKS_OUT)/sim/full_track.window: $(CHECKS_OUT)/sim/full.log scripts/sim_window.py
	python3 scripts/sim_window.py $< track_start_ns track_end_ns > $@.part && mv $@.part $@

$(CHECKS_OUT)/sim/%.vcd: $(CHECKS_OUT)/sim/%.window
	test=$(subst quarter,quarter_load,$(subst full,full_load,$(subst _track,,$*))); \
	$(SIM_RUN) $(call SIM_FILES,$(CHECKS_OUT)/sim/$(subst _track,,$*).f) $(call SIM_TOP,activity_tb) $(SIM_NETLIST_OPTIONS) \
	  +test=$$test $$(cat $<) +vcd=$@.part > $(CHECKS_OUT)/sim/$*_dump.log 2>&1 || (tail -20 $(CHECKS_OUT)/sim/$*_dump.log; exit 1)
	grep -q '^ACTIVITY window' $(CHECKS_OUT)/sim/$*_dump.log
	mv $@.part $@

# power of one window: $(1) workload, $(2) extra settings
define power_run
	mkdir -p $(CHECKS_OUT)/power
	CHECK_LEFS="$(LEFS)" CHECK_LIBS="$(CHECKS_TYPICAL_LIBS)" CHECK_DEF=$(CHECKS_DEF) \
	  CHECK_SDC=constraints/pebble_trk_func.sdc $(if $(CHECKS_SPEF),CHECK_SPEF=$(CHECKS_SPEF)) \
	  CHECK_SCOPE=activity_tb/bench/dut CHECK_VCD=$(CHECKS_OUT)/sim/$(1).vcd CHECK_INSTANCES=$(CHECKS_OUT)/power/$(1).tsv \
	  CHECK_WINDOW="$$(cat $(CHECKS_OUT)/sim/$(1).window)" PLATFORM_DIR=$(PLATFORM_DIR) $(2) \
	  $(CHECKS_OPENROAD) scripts/power.tcl > $(CHECKS_OUT)/power/$(1).log 2>&1 || (tail -20 $(CHECKS_OUT)/power/$(1).log; exit 1)
endef

$(CHECKS_OUT)/power/%.log: $(CHECKS_OUT)/sim/%.vcd scripts/power.tcl $(CHECKS_DEF) $(CHECKS_SPEF)
	$(call power_run,$*,)

$(CHECKS_OUT)/pebble_trk.spef: $(CHECKS_DEF) scripts/extract.tcl
	mkdir -p $(@D)
	CHECK_LEFS="$(LEFS)" CHECK_LIBS="$(CHECKS_TYPICAL_LIBS)" CHECK_DEF=$< CHECK_SPEF=$@.part \
	  CHECK_RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules $(CHECKS_OPENROAD) scripts/extract.tcl \
	  > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; exit 1)
	mv $@.part $@

# Release 1.4 targets beside the specification's limits (Power, in the specification):
# quarter load at most 37% of full and 8.57 mW of standard cells, full load and idle no
# higher than release 1.3's 25.07 and 1.131 mW.
POWER_TARGETS := --quarter-target 37 --cells-max-mw quarter=8.57 --cells-max-mw full=25.07 --cells-max-mw idle=1.131

# standard-cell ratios over whole frames, and the power of each unit
check-power: $(foreach workload,$(CHECKS_WORKLOADS),$(CHECKS_OUT)/power/$(workload).log)
	$(CHECKS_PYTHON) scripts/power_ratio.py $(foreach workload,$(CHECKS_WORKLOADS),--$(workload) $(CHECKS_OUT)/power/$(workload).log) \
	  $(foreach workload,$(CHECKS_WORKLOADS),--instances $(workload)=$(CHECKS_OUT)/power/$(workload).tsv) $(POWER_TARGETS) \
	  --pending signoff/pending \
	  | tee $(CHECKS_OUT)/power/summary.txt; test $${PIPESTATUS[0]} -eq 0

check-power-bad:
	! $(CHECKS_PYTHON) scripts/power_ratio.py $(foreach workload,$(CHECKS_WORKLOADS),--$(workload) tests/cases/power_bad/$(workload).log)
	@echo "power ratio failed on the reports with a high quarter and idle draw, as it must"
	! $(CHECKS_PYTHON) scripts/power_ratio.py $(foreach workload,$(CHECKS_WORKLOADS),--$(workload) tests/cases/power_passive_bad/$(workload).log \
	  --instances $(workload)=tests/cases/power_passive_bad/$(workload).tsv)
	@echo "power ratio failed on the tables with a clock buffer among the cells without outputs, as it must"
	mkdir -p $(CHECKS_DIR)/bad
	$(CHECKS_PYTHON) scripts/power_ratio.py $(foreach workload,$(CHECKS_WORKLOADS),--$(workload) tests/cases/power_target_bad/$(workload).log) \
	  $(POWER_TARGETS) > $(CHECKS_DIR)/bad/power_target.txt; test $$? -eq 1
	grep -qx 'PASS power quarter: .*' $(CHECKS_DIR)/bad/power_target.txt
	grep -qx 'PASS power idle: .*' $(CHECKS_DIR)/bad/power_target.txt
	grep -qx 'FAIL target quarter share: .*' $(CHECKS_DIR)/bad/power_target.txt
	grep -qx 'FAIL target quarter cells: .*' $(CHECKS_DIR)/bad/power_target.txt
	grep -qx 'FAIL target full cells: .*' $(CHECKS_DIR)/bad/power_target.txt
	grep -qx 'FAIL target idle cells: .*' $(CHECKS_DIR)/bad/power_target.txt
	@echo "each release target of power failed on the reports above them, within the specification's limits, as it must"

# macro enable-cycles over the same windows
check-enables: $(foreach workload,$(CHECKS_WORKLOADS),$(CHECKS_OUT)/sim/$(workload).vcd)
	$(CHECKS_PYTHON) scripts/macro_enables.py $(foreach workload,$(CHECKS_WORKLOADS),--$(workload) $(CHECKS_OUT)/sim/$(workload)_dump.log)

check-enables-bad:
	! $(CHECKS_PYTHON) scripts/macro_enables.py $(foreach workload,$(CHECKS_WORKLOADS),--$(workload) tests/cases/enables_bad/$(workload).log)
	@echo "macro enables failed on the counts with an idle macro access, as it must"

# spare cells against their plan, each where placement put it (Spare cells, in the specification)
check-spares: $(CHECKS_DEF)
	$(CHECKS_PYTHON) scripts/check_floorplan.py --def $< --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach lef,$(MACRO_LEFS),--lef $(lef)) --settings flow/config.mk --outline $(CHECKS_FLOW)/outline.mk \
	  --spares-from $(CHECKS_FLOW)/def/3_3_place_gp.def --spares-only

check-spares-bad: flow-check-spares-bad

# distance between neighbours on each scan chain
check-scan-hops: $(CHECKS_DEF)
	$(CHECKS_PYTHON) scripts/scan_hops.py $< --mean-limit $(SCAN_HOP_LIMIT)

check-scan-hops-bad:
	! $(CHECKS_PYTHON) scripts/scan_hops.py tests/cases/scan_hops_bad/layout.def --chains 1 \
	  --mean-limit $(SCAN_HOP_LIMIT)
	@echo "scan hops failed on the chain that crosses the core twice, as it must"

# TopMetal2 spacing of the supply wiring and the port edges
check-tm2: $(CHECKS_DEF)
	$(CHECKS_PYTHON) scripts/tm2_spacing.py $<

check-tm2-bad:
	! $(CHECKS_PYTHON) scripts/tm2_spacing.py tests/cases/tm2_spacing_bad/layout.def
	@echo "TM2.bR failed on the layout with a wide strap too close, as it must"

check-pins: $(CHECKS_DEF)
	$(CHECKS_PYTHON) scripts/pin_sides.py $<

check-pins-bad:
	! $(CHECKS_PYTHON) scripts/pin_sides.py tests/cases/pin_sides_bad/layout.def
	@echo "pin sides failed on the layout with ports on the wrong edges, as it must"

# static drop of the full-load tracking phase, from the signoff run or from our own analysis
$(CHECKS_OUT)/ir/VDD.voltage.csv: $(CHECKS_OUT)/sim/full_track.vcd scripts/power.tcl $(CHECKS_DEF) $(CHECKS_SPEF)
	mkdir -p $(@D)
	$(call power_run,full_track,CHECK_IR_DIR=$(@D))

check-ir-picture: $(CHECKS_IR_DIR)/VDD.voltage.csv
	$(CHECKS_PYTHON) scripts/ir_picture.py --vdd $< --vss $(CHECKS_IR_DIR)/VSS.voltage.csv --def $(CHECKS_DEF) \
	  $(addprefix --lef ,$(MACRO_LEFS)) -o $(CHECKS_OUT)/ir_drop.png

check-ir-picture-bad:
	! $(CHECKS_PYTHON) scripts/ir_picture.py --vdd tests/cases/ir_picture_bad/VDD.voltage.csv \
	  --vss tests/cases/ir_picture_bad/VSS.voltage.csv --def $(CHECKS_DEF) $(addprefix --lef ,$(MACRO_LEFS)) \
	  -o $(CHECKS_DIR)/bad/ir_drop.png
	@echo "IR picture failed on the voltage file without its columns, as it must"

# clock trees of the final layout, one timing session a corner with that corner's libraries alone
CHECKS_CORNERS := slow typical fast
CHECKS_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
CHECKS_LIBS_typical := $(CHECKS_TYPICAL_LIBS)
CHECKS_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
CHECKS_CLOCK_TARGETS := flow/clock_targets.txt
CHECKS_CLOCK_BAD := tests/cases/clock_tree_bad

$(CHECKS_OUT)/clock/%.figures: $(CHECKS_DEF) $(CHECKS_SPEF) $(SDC_FILES) scripts/clock_tree.tcl scripts/read_layout.tcl
	mkdir -p $(@D)
	CHECK_LEFS="$(LEFS)" CHECK_LIBS="$(CHECKS_LIBS_$*)" CHECK_DEF=$(CHECKS_DEF) CHECK_SPEF=$(CHECKS_SPEF) \
	  CHECK_SDC=constraints/pebble_trk_func.sdc CHECK_CORNER=$* CHECK_FIGURES=$@.part \
	  $(CHECKS_OPENROAD) scripts/clock_tree.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; exit 1)
	mv $@.part $@

ifeq ($(CHECKS_STAGE),final)
check-clock-tree: $(foreach corner,$(CHECKS_CORNERS),$(CHECKS_OUT)/clock/$(corner).figures) $(CHECKS_CLOCK_TARGETS) \
  scripts/clock_tree.py
	$(CHECKS_PYTHON) scripts/clock_tree.py --targets $(CHECKS_CLOCK_TARGETS) -o $(CHECKS_OUT)/clock/report.txt \
	  $(filter %.figures,$^)
else
check-clock-tree:
	@echo "clock tree: the placed design has no tree yet, so run this check with CHECKS_STAGE=final"; exit 1
endif

# $(1) targets, $(2) figures, $(3) report, $(4) the fault that the report must name
define clock_tree_bad
	! $(CHECKS_PYTHON) scripts/clock_tree.py --targets $(1) $(2) > $(3) && grep -qF '$(4)' $(3)
endef

# The freeze tree's figures meet targets equal to them, then fail on targets that the tree
# misses, on a skew that could not be computed, on a missing figure and on a cut-off session.
check-clock-tree-bad:
	mkdir -p $(CHECKS_DIR)/bad/clock
	$(CHECKS_PYTHON) scripts/clock_tree.py --targets $(CHECKS_CLOCK_BAD)/met.txt $(CHECKS_CLOCK_BAD)/*.figures \
	  > $(CHECKS_DIR)/bad/clock/met.txt
	$(call clock_tree_bad,$(CHECKS_CLOCK_BAD)/missed.txt,$(CHECKS_CLOCK_BAD)/*.figures,$(CHECKS_DIR)/bad/clock/missed.txt,MISS clk buffers)
	sed 's/^clk skew_port_registers .*/clk skew_port_registers none/' $(CHECKS_CLOCK_BAD)/slow.figures \
	  > $(CHECKS_DIR)/bad/clock/none.figures
	$(call clock_tree_bad,$(CHECKS_CLOCK_BAD)/met.txt,$(CHECKS_DIR)/bad/clock/none.figures $(CHECKS_CLOCK_BAD)/typical.figures \
	  $(CHECKS_CLOCK_BAD)/fast.figures,$(CHECKS_DIR)/bad/clock/none.txt,clk skew_port_registers is not a number)
	sed '/^clk stages_max /d' $(CHECKS_CLOCK_BAD)/typical.figures > $(CHECKS_DIR)/bad/clock/missing.figures
	$(call clock_tree_bad,$(CHECKS_CLOCK_BAD)/met.txt,$(CHECKS_CLOCK_BAD)/slow.figures $(CHECKS_DIR)/bad/clock/missing.figures \
	  $(CHECKS_CLOCK_BAD)/fast.figures,$(CHECKS_DIR)/bad/clock/missing.txt,clk stages_max differs between the corner sessions)
	sed '/^ring_clk /,$$d' $(CHECKS_CLOCK_BAD)/fast.figures > $(CHECKS_DIR)/bad/clock/cut.figures
	$(call clock_tree_bad,$(CHECKS_CLOCK_BAD)/met.txt,$(CHECKS_CLOCK_BAD)/slow.figures $(CHECKS_CLOCK_BAD)/typical.figures \
	  $(CHECKS_DIR)/bad/clock/cut.figures,$(CHECKS_DIR)/bad/clock/cut.txt,no end line)
	@echo "clock tree failed on missed targets, an uncomputed skew, a missing figure and a cut-off session, as it must"

# The kit's well rules on the flow's own GDS, where the SRAMs are whole. The sign-off reads the
# kit's SRAMs as black boxes, whose wells then stand untied, so its well rules mark NW.b1 inside
# six of the banks and leave those markers uncounted. This check looks inside them too. It takes
# about 20 minutes, so it runs on the final layout alone and is not in `checks`.
CHECKS_DRC_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc
CHECKS_WELL_RULES := NW.b,NW.b1,NW.f1,NW.f1.digibnd,NBL.b,NBL.c,NBL.d,NBL.e,NBL.f
CHECKS_WELLS_CPUS ?= 8-11

# $(1) GDS, $(2) top cell, $(3) report without its suffix
define wells_run
mkdir -p $(dir $(3)) && timeout 3600 taskset -c $(CHECKS_WELLS_CPUS) klayout -b -r $(CHECKS_DRC_DECK) \
  -rd input=$(abspath $(1)) -rd report=$(abspath $(3)).lyrdb -rd topcell=$(2) -rd threads=4 -rd run_mode=deep \
  -rd no_feol=true -rd no_beol=true -rd no_offgrid=true -rd no_angle=true -rd no_pin=true -rd no_forbidden=true \
  -rd tables='nwell nbulay' > $(3).log 2>&1 && \
  $(CHECKS_PYTHON) scripts/drc_markers.py $(3).lyrdb --log $(3).log --rules $(CHECKS_WELL_RULES)
endef

check-wells: $(CHECKS_GDS)
	$(call wells_run,$<,pebble_trk,$(CHECKS_OUT)/wells/wells)

# two untied wells 1 um apart must give one NW.b1 marker
check-wells-bad:
	mkdir -p $(CHECKS_DIR)/bad/wells
	$(PYTHON_EXE) scripts/wells_bad_gds.py $(CHECKS_DIR)/bad/wells/wells.gds
	! ( $(call wells_run,$(CHECKS_DIR)/bad/wells/wells.gds,wells_bad,$(CHECKS_DIR)/bad/wells/wells) ) \
	  > $(CHECKS_DIR)/bad/wells/summary.txt
	grep -q '^NW.b1  *1$$' $(CHECKS_DIR)/bad/wells/summary.txt
	@echo "wells failed on two untied wells 1 um apart, as it must"

# Mutant 0 of the sign-off's draw holds 'pass <= cur_last_pass' at 1 in the window unit's select
# load. The sign-off's proof that it changes no output ends without a verdict in most runs
# (signoff/pending), so this check stands in for it: every output port at every clock edge of
# every bench run, on the RTL and on the mutated copy. The bad input drops the last pass's load.
MUTANT_TRACE = python3 scripts/mutant_trace.py --design $(CHECKS_DESIGN) --file $(CHECKS_SOURCES)rtl/trk_window.sv \
  --old '(pass <= cur_last_pass)' $(addprefix --models ,$(CHECKS_RTL_MODELS)) \
  --top-file tests/mutant_trace/port_trace.sv --sim '$(SIM_RUN) $(call SIM_FILES,{files}) $(call SIM_TOP,port_trace) {args}'

check-mutant-trace:
	$(MUTANT_TRACE) --new "(1'b1)" --out $(CHECKS_OUT)/mutant_trace

check-mutant-trace-bad:
	! $(MUTANT_TRACE) --new '(pass < cur_last_pass)' --out $(CHECKS_DIR)/bad/mutant_trace
	@echo "mutant trace failed on a change that drops the last pass's select load, as it must"

# The testbench at 16 lanes, the top of the accepted range, on a copy of the RTL with cases made
# by the model for that size. Every run of the bench is judged, then the target fails if any did.
LANES16_DIR ?= build/tb/lanes16
LANES16_RTL := $(LANES16_DIR)/rtl/trk_pkg.sv $(filter-out $(LANES16_DIR)/rtl/trk_pkg.sv,$(addprefix $(LANES16_DIR)/,$(wildcard rtl/*.sv)))

bench-lanes16:
	rm -rf $(LANES16_DIR)
	mkdir -p $(LANES16_DIR)/rtl $(LANES16_DIR)/logs
	cp rtl/*.sv $(LANES16_DIR)/rtl/
	sed -i -E 's/^(\s*localparam\s+int\s+LANES\s*=\s*)[0-9]+\s*;/\116;/' $(LANES16_DIR)/rtl/trk_pkg.sv
	grep -qE '^\s*localparam\s+int\s+LANES\s*=\s*16;' $(LANES16_DIR)/rtl/trk_pkg.sv
	python3 tests/gen_cases.py --package $(LANES16_DIR)/rtl/trk_pkg.sv --out $(LANES16_DIR)/cases
	printf '%s\n' $(LANES16_RTL) $(CHECKS_RTL_MODELS) tb/pebble_trk_tb.sv > $(LANES16_DIR)/bench.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(LANES16_DIR)/runs.txt
	@failed=0; runs=0; \
	while read -r args; do \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); runs=$$((runs + 1)); start=$$(date +%s); \
	  $(SIM_RUN) $(call SIM_FILES,$(LANES16_DIR)/bench.f) $(call SIM_TOP,pebble_trk_tb) $$args \
	    +cases=$(LANES16_DIR)/cases > $(LANES16_DIR)/logs/$$name.log 2>&1 < /dev/null; status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 $(LANES16_DIR)/logs/$$name.log | grep -qx 'BENCH PASS'; then \
	    result=pass; \
	  else \
	    result="FAIL, exit $$status: $$(grep -m1 'BENCH FAIL' $(LANES16_DIR)/logs/$$name.log || tail -1 $(LANES16_DIR)/logs/$$name.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  printf '%-34s %4s s  %s\n' "$$name" $$(( $$(date +%s) - start )) "$$result"; \
	done < $(LANES16_DIR)/runs.txt; \
	echo "LANES 16: $$failed of $$runs bench runs failed"; \
	test $$runs -gt 0 && test $$failed -eq 0
