include tools/tools.mk
ifeq ($(filter tools/sim.mk,$(MAKEFILE_LIST)),)
include tools/sim.mk
endif
include flow/eco.mk

FLOW_BUILD := build/flow
FLOW_ROOT := $(CURDIR)
STAMPS := $(FLOW_BUILD)/stamps
RESULTS := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/pebble_trk/base
OBJECTS := $(FLOW_BUILD)/orfs/objects/ihp-sg13g2/pebble_trk/base
DEFS := $(FLOW_BUILD)/def
NETLIST := $(FLOW_BUILD)/synth/pebble_trk.v

RTL_FILES := rtl/trk_pkg.sv $(filter-out rtl/trk_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# the outline is fixed at RTL freeze; OUTLINE_SOURCE=netlist derives it again from the cell area
OUTLINE_SOURCE ?= frozen
OUTLINE_FROZEN := flow/outline_frozen.mk
FLOW_SDC := constraints/pebble_trk_flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
MACRO_LEFS := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
MACRO_GDS := $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)

FLOOR_SCRIPTS := flow/config.mk flow/pins.tcl flow/pins_frozen.tcl flow/post_floorplan.tcl flow/macros.tcl flow/scan_swap.tcl \
  flow/rows.tcl flow/pdn.tcl flow/supply_pins.tcl flow/tracks.tcl flow/fastroute.tcl flow/regions.tcl
PLACE_SCRIPTS := flow/config.mk flow/post_global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/place_gates.tcl \
  flow/macro_ties.tcl flow/report_place.tcl
CTS_SCRIPTS := flow/config.mk flow/pre_cts.tcl flow/place_gates.tcl flow/post_cts.tcl flow/report_timing.tcl
ROUTE_SCRIPTS := flow/config.mk flow/post_grt.tcl flow/report_timing.tcl
FINAL_SCRIPTS := flow/config.mk flow/metal_fill.json
ECO_SCRIPTS := flow/config.mk flow/eco.mk flow/eco.tcl flow/port_clocks.tcl flow/report_timing.tcl
FINAL := $(FLOW_BUILD)/final
GDS_RUN ?= $(or $(PYTHON_EXE),python3)

# runs repeat exactly at a fixed thread count
FLOW_CPUS ?= 0-7
FLOW_THREADS ?= 8
ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_ROOT)/$(FLOW_BUILD)/orfs \
  PEBBLE_BUILD=$(FLOW_ROOT)/$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS)

# The SRAM views give the read data's capacitance limit as "6.4e-14" in a library whose unit
# is the picofarad, so the layout tool reads a limit of zero, which no repair can meet, and
# leaves the read nets unrepaired. Sign-off reads it as 64 fF. The flow therefore reads
# copies of the views with the limit written in picofarads.
FLOW_LIBS := $(FLOW_BUILD)/libs
MACRO_VIEWS := $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
  $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(FLOW_LIBS)/$(macro)_$(corner).lib))

$(FLOW_LIBS)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14" *;/max_capacitance : 0.064 ;/' $< > $@.part
	test $$(grep -c 'max_capacitance : 0.064 ;' $@.part) -eq 1
	mv $@.part $@

FLOOR_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES := 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_5_place_dp
CTS_STAGES := 4_1_cts
GRT_STAGES := 5_1_grt
ROUTE_STAGES := 5_2_route 5_3_fillcell
FINAL_STAGES := 6_final

define write_defs
	mkdir -p $(DEFS)
	for stage in $(1); do \
	  STAGE_ODB=$(RESULTS)/$$stage.odb STAGE_DEF=$(DEFS)/$$stage.def $(LAYOUT_RUN) flow/write_def.tcl \
	    > $(DEFS)/$$stage.log 2>&1 || exit 1; \
	done
endef

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-eco flow-picture \
  flow-check flow-check-bad flow-check-spares-bad flow-clean FORCE

flow-synth: $(NETLIST)
flow-floorplan: $(DEFS)/2_4_floorplan_pdn.def
flow-place: $(DEFS)/3_5_place_dp.def
flow-cts: $(DEFS)/4_1_cts.def
flow-grt: $(DEFS)/5_1_grt.def
flow-route: $(DEFS)/5_3_fillcell.def
flow-final: $(DEFS)/6_final.def $(FINAL)/pebble_trk.gds $(FINAL)/pebble_trk.v $(FINAL)/pebble_trk_routed.png
flow-eco: $(DEFS)/7_eco.def $(FINAL)/pebble_trk_eco.gds $(FINAL)/pebble_trk_eco.v
flow-picture: $(FLOW_BUILD)/pebble_trk_placed.png

# Synthesis prices power by the activity of the quarter-load run of the RTL, from its start
# to the end of its measured frame (Power, in the specification).
ACTIVITY := $(FLOW_BUILD)/synth/activity.vcd
ACTIVITY_FILES := $(RTL_FILES) tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  tb/models/sg13g2_slgcp_1.v tb/pebble_trk_tb.sv tb/activity_tb.sv
ACTIVITY_CASE := $(wildcard tests/cases/quarter_load/*.hex)

$(STAMPS)/synth.sum: FORCE
	python3 flow/stamp.py $@ $(RTL_FILES) tools/synth.tcl tools/tools.mk tools/sim.mk $(SDC_FILES) $(ACTIVITY_FILES) $(ACTIVITY_CASE) \
	  scripts/sim_window.py

$(ACTIVITY): $(STAMPS)/synth.sum
	mkdir -p $(@D)
	printf '%s\n' $(ACTIVITY_FILES) > $(@D)/activity.f
	$(SIM_RUN) $(call SIM_FILES,$(@D)/activity.f) $(call SIM_TOP,activity_tb) +test=quarter_load \
	  > $(@D)/activity_figures.log 2>&1 || (tail -20 $(@D)/activity_figures.log; exit 1)
	window="$$(python3 scripts/sim_window.py $(@D)/activity_figures.log frame_start_ns frame_end_ns | sed 's/+from_ns=[0-9.]*/+from_ns=0/')" && \
	$(SIM_RUN) $(call SIM_FILES,$(@D)/activity.f) $(call SIM_TOP,activity_tb) +test=quarter_load $$window +vcd=$@.part \
	  > $(@D)/activity.log 2>&1 || (tail -20 $(@D)/activity.log; exit 1)
	grep -q '^ACTIVITY window 0.0 to' $(@D)/activity.log
	mv $@.part $@

$(NETLIST): $(STAMPS)/synth.sum $(ACTIVITY)
	mkdir -p $(FLOW_BUILD)/synth
	printf '%s\n' $(RTL_FILES) > $(FLOW_BUILD)/synth/sources.f
	SDC_FILE=$(FLOW_SDC) $(call SYNTH_RUN,$(FLOW_BUILD)/synth/sources.f,$(FLOW_BUILD)/synth,$(ACTIVITY)) \
	  > $(FLOW_BUILD)/synth/synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1)
	$(call SYNTH_SUMMARY,$(FLOW_BUILD)/synth/synth.log)
	python3 flow/unit_counts.py $(NETLIST) > $(FLOW_BUILD)/synth/reports/units.txt

$(STAMPS)/outline.sum: FORCE
	python3 flow/stamp.py $@ $(NETLIST) flow/outline.py $(OUTLINE_FROZEN) setting:$(OUTLINE_SOURCE)

$(FLOW_BUILD)/outline.mk: $(STAMPS)/outline.sum
ifeq ($(OUTLINE_SOURCE),frozen)
	cp $(OUTLINE_FROZEN) $@
	cp $(basename $(OUTLINE_FROZEN)).txt $(FLOW_BUILD)/outline.txt
else
	python3 flow/outline.py --netlist $(NETLIST) \
	  $(foreach lef,$(LEFS),--lef $(lef)) --mk $@ --text $(FLOW_BUILD)/outline.txt
endif
	cat $(FLOW_BUILD)/outline.txt

$(STAMPS)/floorplan.sum: $(NETLIST) $(FLOW_BUILD)/outline.mk $(MACRO_VIEWS) FORCE
	python3 flow/stamp.py $@ $(NETLIST) $(FLOW_BUILD)/outline.mk $(MACRO_VIEWS) $(FLOOR_SCRIPTS) $(SDC_FILES) tools/tools.mk

$(DEFS)/2_4_floorplan_pdn.def: $(STAMPS)/floorplan.sum $(FLOW_BUILD)/outline.mk
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(FLOW_ROOT)/$(FLOW_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call write_defs,$(FLOOR_STAGES))

$(STAMPS)/place.sum: $(DEFS)/2_4_floorplan_pdn.def FORCE
	python3 flow/stamp.py $@ $(DEFS)/2_4_floorplan_pdn.def $(PLACE_SCRIPTS) tools/tools.mk

$(DEFS)/3_5_place_dp.def: $(STAMPS)/place.sum $(DEFS)/2_4_floorplan_pdn.def
	$(ORFS) do-place
	$(call write_defs,$(PLACE_STAGES))

$(STAMPS)/cts.sum: $(DEFS)/3_5_place_dp.def FORCE
	python3 flow/stamp.py $@ $(DEFS)/3_5_place_dp.def $(CTS_SCRIPTS) $(SDC_FILES) tools/tools.mk

$(DEFS)/4_1_cts.def: $(STAMPS)/cts.sum $(DEFS)/3_5_place_dp.def
	$(ORFS) do-cts
	$(call write_defs,$(CTS_STAGES))

$(STAMPS)/grt.sum: $(DEFS)/4_1_cts.def FORCE
	python3 flow/stamp.py $@ $(DEFS)/4_1_cts.def $(ROUTE_SCRIPTS) tools/tools.mk

$(DEFS)/5_1_grt.def: $(STAMPS)/grt.sum $(DEFS)/4_1_cts.def
	$(ORFS) do-5_1_grt
	$(call write_defs,$(GRT_STAGES))

$(STAMPS)/route.sum: $(DEFS)/5_1_grt.def FORCE
	python3 flow/stamp.py $@ $(DEFS)/5_1_grt.def flow/config.mk flow/pre_drt.tcl tools/tools.mk

$(DEFS)/5_3_fillcell.def: $(STAMPS)/route.sum $(DEFS)/5_1_grt.def
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_defs,$(ROUTE_STAGES))

$(STAMPS)/final.sum: $(DEFS)/5_3_fillcell.def FORCE
	python3 flow/stamp.py $@ $(DEFS)/5_3_fillcell.def $(FINAL_SCRIPTS) tools/tools.mk

$(DEFS)/6_final.def: $(STAMPS)/final.sum $(DEFS)/5_3_fillcell.def
	$(ORFS) do-finish
	$(call write_defs,$(FINAL_STAGES))

$(FINAL)/pebble_trk.gds: $(DEFS)/6_final.def flow/gds_pins.py
	$(ORFS) do-gds
	mkdir -p $(FINAL)
	$(GDS_RUN) flow/gds_pins.py $(RESULTS)/6_final.gds $@ > $(FINAL)/gds.log 2>&1

$(FINAL)/pebble_trk.v: $(DEFS)/6_final.def
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.v $@

$(FINAL)/pebble_trk_routed.png: $(DEFS)/6_final.def flow/picture.tcl
	mkdir -p $(FINAL)
	PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_ROUTED=1 $(PICTURE_RUN) flow/picture.tcl \
	  > $(FINAL)/picture.log 2>&1

$(STAMPS)/eco.sum: $(DEFS)/6_final.def FORCE
	python3 flow/stamp.py $@ $(DEFS)/6_final.def $(ECO_SCRIPTS) $(SDC_FILES) tools/tools.mk setting:$(ECO_TRIAL_SDC) $(ECO_TRIAL_SDC)

$(DEFS)/7_eco.def: $(STAMPS)/eco.sum $(DEFS)/6_final.def
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  ECO_RCX_RULES=$(ECO_RCX_RULES) ECO_CAP_SCALE="$(ECO_CAP_SCALE)" ECO_TRIAL_SDC=$(abspath $(ECO_TRIAL_SDC)) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PORT_SKEW=$(ECO_PORT_SKEW) \
	  ECO_PORT_CLOCK=$(ECO_PORT_CLOCK)
	$(call write_defs,7_eco)

# The stream's technology file finds its LEFs relative to the DEF, so the ECO's DEF is
# streamed from the flow's results folder. The SRAMs' layouts name bit-cell kit cells that
# the kit ships without shapes.
$(FINAL)/pebble_trk_eco.gds: $(DEFS)/7_eco.def flow/gds_pins.py
	mkdir -p $(FINAL)
	KLAYOUT_CMD=klayout GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' $(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=pebble_trk -rd in_def=$(RESULTS)/7_eco.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(MACRO_GDS)" -rd seal_file="" \
	  -rd out_file=$(RESULTS)/7_eco.gds -rd tech_file=$(OBJECTS)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FINAL)/eco_merge.log 2>&1
	$(GDS_RUN) flow/gds_pins.py $(RESULTS)/7_eco.gds $@ > $(FINAL)/eco_gds.log 2>&1

$(FINAL)/pebble_trk_eco.v: $(DEFS)/7_eco.def
	mkdir -p $(FINAL)
	cp $(RESULTS)/7_eco.v $@

$(FLOW_BUILD)/pebble_trk_placed.png: $(DEFS)/3_5_place_dp.def flow/picture.tcl
	PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

# neighbours on a scan chain, against twice the spacing that the specification derives (Scan)
SCAN_HOP_LIMIT := 60

# the faults that tests/cases/spares_bad holds, as the check names them
SPARE_FAULTS := "spare clusters:" "spare cells:" "spare clusters hold" "spare cells fixed" "every spare input" \
  "spare outputs open" "tie-low nets" "no spare flop" "logic tie nets" "spare reach: every logic cell" \
  "spare reach: 95% of"
# and those that the check of a routed layout reports on it
SPARE_FAULTS_ROUTED := "every spare input" "spare outputs open" "no spare flop on a scan chain: chains not traced" \
  "logic tie nets"
# and those of the used spares that tests/cases/spares_used lists on the same layout
SPARE_FAULTS_USED := "used spares listed" "used spares connected" "used spare flops clocked"

flow-check: $(DEFS)/3_5_place_dp.def
	python3 scripts/check_floorplan.py --def $< --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach lef,$(MACRO_LEFS),--lef $(lef)) --settings flow/config.mk --outline $(FLOW_BUILD)/outline.mk \
	  --spares-from $(DEFS)/3_3_place_gp.def
	python3 scripts/scan_hops.py $< --mean-limit $(SCAN_HOP_LIMIT)

flow-check-bad:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
	  --settings tests/cases/floorplan_bad/config.mk --outline tests/cases/floorplan_bad/outline.mk
	! python3 scripts/scan_hops.py tests/cases/scan_hops_bad/layout.def --chains 1 --mean-limit $(SCAN_HOP_LIMIT)
	$(MAKE) --no-print-directory flow-check-spares-bad

flow-check-spares-bad:
	mkdir -p $(FLOW_BUILD)/bad
	! python3 scripts/check_floorplan.py --def tests/cases/spares_bad/placed.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
	  --settings tests/cases/floorplan_bad/config.mk --outline tests/cases/floorplan_bad/outline.mk \
	  > $(FLOW_BUILD)/bad/spares.txt
	for fault in $(SPARE_FAULTS); do \
	  grep -q "^FAIL $$fault" $(FLOW_BUILD)/bad/spares.txt || { echo "no fault reported: $$fault"; exit 1; }; \
	done
	! python3 scripts/check_floorplan.py --def tests/cases/spares_bad/placed.def --spares-only \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
	  --settings tests/cases/floorplan_bad/config.mk --outline tests/cases/floorplan_bad/outline.mk \
	  > $(FLOW_BUILD)/bad/spares_routed.txt
	for fault in $(SPARE_FAULTS_ROUTED); do \
	  grep -q "^FAIL $$fault" $(FLOW_BUILD)/bad/spares_routed.txt || { echo "no fault reported on a routed layout: $$fault"; exit 1; }; \
	done
	! python3 scripts/check_floorplan.py --def tests/cases/spares_bad/placed.def --spares-only \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
	  --settings tests/cases/floorplan_bad/config.mk --settings tests/cases/spares_used/config.mk \
	  --outline tests/cases/floorplan_bad/outline.mk > $(FLOW_BUILD)/bad/spares_used.txt
	for fault in $(SPARE_FAULTS_USED); do \
	  grep -q "^FAIL $$fault" $(FLOW_BUILD)/bad/spares_used.txt || { echo "no fault reported with used spares: $$fault"; exit 1; }; \
	done
	grep -q "^pass spare outputs open" $(FLOW_BUILD)/bad/spares_used.txt || { echo "a listed used spare counted as a fault"; exit 1; }
	@echo "floorplan check failed on every spare fault of the bad case, as it must"

flow-clean:
	rm -rf $(FLOW_BUILD)/orfs $(DEFS) $(STAMPS) $(FLOW_BUILD)/synth $(FLOW_BUILD)/outline.mk $(FINAL)
