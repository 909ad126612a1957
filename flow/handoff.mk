HANDOFF := build/handoff
HANDOFF_ODB ?= $(RESULTS)/7_eco.odb
HANDOFF_GDS ?= $(FINAL)/pebble_trk_eco.gds
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_VIEW_SDC := constraints/pebble_trk_view.sdc

# capacitance scale of each sign-off corner on the nominal extraction
HANDOFF_CAP_SCALE := slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88

SRAM_CORNER_slow_1p08V_125C := slow_1p08V_125C
SRAM_CORNER_typ_1p20V_25C := typ_1p20V_25C
SRAM_CORNER_fast_1p32V_m40C := fast_1p32V_m55C
handoff_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(SRAM_CORNER_$(1)).lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$(SRAM_CORNER_$(1)).lib
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF) HANDOFF_LEFS="$(LEFS)" HANDOFF_ODB=$(HANDOFF_ODB) \
  HANDOFF_RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules HANDOFF_CAP_SCALE="$(HANDOFF_CAP_SCALE)" \
  $(LAYOUT_RUN) flow/handoff.tcl

# The timing view's constraints must leave the drivers, loads and input slews at the ports to the
# chip. Each Liberty session writes the constraints that it held, and they are checked here.
handoff_boundary_free = test -s $(1) && grep -q '^create_clock' $(1) && \
  ! grep -n 'set_driving_cell\|set_drive \|set_load\|set_input_transition' $(1)

# Each Liberty view read back again with the chip's registers at the block's mean register
# arrival, measured first from the netlist and SPEF of the same corner
handoff_latency = $(foreach corner,$(HANDOFF_CORNERS),\
  HANDOFF_STEP=insertion HANDOFF_CORNER=$(corner) HANDOFF_SDC=$(HANDOFF_VIEW_SDC) \
    HANDOFF_LIBS="$(call handoff_libs,$(corner))" $(HANDOFF_RUN) > $(HANDOFF)/check/insertion_$(corner).log 2>&1 && \
  HANDOFF_STEP=latency HANDOFF_CORNER=$(corner) HANDOFF_SDC=$(HANDOFF_VIEW_SDC) \
    HANDOFF_LIBS="$(call handoff_libs,$(corner))" $(HANDOFF_RUN) > $(HANDOFF)/check/latency_$(corner).log 2>&1 &&) true

.PHONY: handoff handoff-check handoff-check-bad handoff-latency

# the routed database is written with the final DEF
$(RESULTS)/7_eco.odb: $(DEFS)/7_eco.def ;

# GDS, LEF and netlist, Liberty and SPEF at three corners, and the SDC of each mode, then each view
# read back as a chip reads it
handoff: $(HANDOFF_ODB) $(HANDOFF_GDS)
	mkdir -p $(HANDOFF)/check
	cp $(HANDOFF_GDS) $(HANDOFF)/pebble_trk.gds
	HANDOFF_STEP=lef HANDOFF_LIBS="$(call handoff_libs,typ_1p20V_25C)" $(HANDOFF_RUN) > $(HANDOFF)/lef.log 2>&1
	HANDOFF_STEP=spef HANDOFF_LIBS="$(call handoff_libs,typ_1p20V_25C)" $(HANDOFF_RUN) > $(HANDOFF)/spef.log 2>&1
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_STEP=sdc HANDOFF_MODE=$$mode HANDOFF_SDC=constraints/pebble_trk_$$mode.sdc \
	    HANDOFF_SPEF=$(HANDOFF)/pebble_trk_slow_1p08V_125C.spef \
	    HANDOFF_LIBS="$(call handoff_libs,slow_1p08V_125C)" $(HANDOFF_RUN) > $(HANDOFF)/sdc_$$mode.log 2>&1 || exit 1; \
	done
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_STEP=lib HANDOFF_CORNER=$(corner) HANDOFF_SDC=$(HANDOFF_VIEW_SDC) \
	  HANDOFF_SPEF=$(HANDOFF)/pebble_trk_$(corner).spef HANDOFF_LIBS="$(call handoff_libs,$(corner))" \
	  $(HANDOFF_RUN) > $(HANDOFF)/lib_$(corner).log 2>&1 &&) true
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_STEP=views HANDOFF_CORNER=$(corner) HANDOFF_SDC=$(HANDOFF_VIEW_SDC) \
	  HANDOFF_LIBS="$(call handoff_libs,$(corner))" $(HANDOFF_RUN) > $(HANDOFF)/check/views_$(corner).log 2>&1 &&) true
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_STEP=netlist HANDOFF_CORNER=$(corner) HANDOFF_MODE=func \
	  HANDOFF_LIBS="$(call handoff_libs,$(corner))" $(HANDOFF_RUN) > $(HANDOFF)/check/netlist_$(corner).log 2>&1 &&) true
	$(handoff_latency)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_boundary_free,$(HANDOFF)/check/view_$(corner).sdc) &&) true
	ls -l $(HANDOFF)

# the read-back at the insertion delay alone, on views already written (HANDOFF=build/handoff14 for
# release 1.4)
handoff-latency:
	$(handoff_latency)

handoff-check:
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_boundary_free,$(HANDOFF)/check/view_$(corner).sdc) &&) true

# the functional SDC as handed off keeps the mode's driving cell and loads, so it must fail
handoff-check-bad:
	! ( $(call handoff_boundary_free,$(HANDOFF)/pebble_trk_func.sdc) )
