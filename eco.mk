# Release 1.5 sources: release 1.4's RTL, model, cases generator and testbench, copied under
# build/ and patched. The copy's model writes the cases that the copy's testbench reads.
ECO_DIR := build/eco
ECO_PATCH := eco/record_displacement.patch
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/,$(RTL_FILES))
ECO_NETLIST := $(ECO_DIR)/synth/pebble_trk.v
ECO_SOURCES := $(RTL_FILES) $(sort $(wildcard model/*.py tests/*.py tb/*.sv tb/models/*.v)) design.json

.PHONY: eco-source eco-synth

eco-source: $(ECO_DIR)/design.json
eco-synth: $(ECO_NETLIST)

$(STAMPS)/eco_source.sum: FORCE
	python3 flow/stamp.py $@ $(ECO_PATCH) $(ECO_SOURCES) scripts/eco_design.py

$(ECO_DIR)/design.json: $(STAMPS)/eco_source.sum
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/model $(ECO_DIR)/tests $(ECO_DIR)/tb $@
	mkdir -p $(ECO_DIR)/tests
	cp -r rtl model tb $(ECO_DIR)/
	cp tests/*.py $(ECO_DIR)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 || (cat $(ECO_DIR)/patch.log; exit 1)
	cd $(ECO_DIR)/model && python3 -m unittest -q test_pebble_trk_model > ../model_tests.log 2>&1 || (tail -20 ../model_tests.log; exit 1)
	python3 $(ECO_DIR)/tests/gen_cases.py > $(ECO_DIR)/cases.log 2>&1 || (tail -20 $(ECO_DIR)/cases.log; exit 1)
	python3 scripts/eco_design.py design.json $(ECO_DIR) -o $@

# the patched RTL synthesized as release 1.4's was, for the equivalence of the ECO's netlist
$(STAMPS)/eco_synth.sum: $(ECO_DIR)/design.json FORCE
	python3 flow/stamp.py $@ $(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(ACTIVITY)

$(ECO_NETLIST): $(STAMPS)/eco_synth.sum $(ACTIVITY)
	mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL_FILES) > $(@D)/sources.f
	SDC_FILE=$(FLOW_SDC) $(call SYNTH_RUN,$(@D)/sources.f,$(@D),$(ACTIVITY)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(call SYNTH_SUMMARY,$(@D)/synth.log)

# Release 1.4's final DEF, as built in runs rel14 and rel14b; the flow must still rebuild it
# byte for byte, since the ECO starts from it.
RELEASE_DEF_SHA256 := dbec36576e73a0e321f6a472d509430d9938928ec87fdbf9678239fa826acf2b

define release_def_check
	digest=$$(sha256sum $(1) | cut -d' ' -f1) && echo "release 1.4 final DEF $(1): sha256 $$digest" && \
	  test "$$digest" = $(RELEASE_DEF_SHA256)
endef

.PHONY: check-release-def check-release-def-bad

check-release-def: $(DEFS)/6_final.def
	$(call release_def_check,$<)

check-release-def-bad:
	! ( $(call release_def_check,tests/cases/floorplan_bad/placed.def) )
	@echo "release DEF check failed on another layout, as it must"

# release 1.5's hand-off views come from the ECO layout
HANDOFF_ODB := $(ECO_RESULTS)/6_final.odb
HANDOFF_GDS := $(ECO_FINAL)/pebble_trk.gds
