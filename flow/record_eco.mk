# Release 1.5: the frame's displacement in bits [21:14] of every record, as a scripted ECO
# on the routed release 1.4 database. The ECO is a flow variant of its own, so release 1.4's
# results stay as they are beside it.
ECO_VARIANT := record
ECO_RESULTS := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/pebble_trk/$(ECO_VARIANT)
ECO_OBJECTS := $(FLOW_BUILD)/orfs/objects/ihp-sg13g2/pebble_trk/$(ECO_VARIANT)
ECO_DEFS := $(DEFS)/$(ECO_VARIANT)
ECO_FINAL := $(FINAL)/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_BUILD)/reports/$(ECO_VARIANT)
ECO_LAYOUT_SCRIPTS := flow/record_eco.mk flow/record_eco.tcl flow/config.mk

# The field is static through a frame, but its route from the predictor to the record
# register at the east edge is about 1.2 mm long; each bit takes a buffer beside its
# source and one halfway.
ECO_BUFFER := sg13g2_buf_4

# extraction as sign-off does it: nominal rules, capacitance scaled for each loaded corner
ECO_RECORD_CAP_SCALE := slow 1.12 fast 0.88

.PHONY: flow-record-eco

flow-record-eco: $(ECO_DEFS)/6_final.def $(ECO_FINAL)/pebble_trk.gds $(ECO_FINAL)/pebble_trk.v

$(STAMPS)/record_eco.sum: $(DEFS)/6_final.def FORCE
	python3 flow/stamp.py $@ $(DEFS)/6_final.def $(ECO_LAYOUT_SCRIPTS) $(SDC_FILES) tools/tools.mk

# the ECO on release 1.4's final database, written as the variant's filled database
$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/record_eco.sum $(DEFS)/6_final.def
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/record_eco.tcl RUN_LOG_NAME_STEM=6_0_record_eco \
	  ECO_REPORTS=$(FLOW_ROOT)/$(ECO_REPORTS) ECO_BUFFER=$(ECO_BUFFER) ECO_RCX_RULES=$(ECO_RCX_RULES) \
	  ECO_CAP_SCALE="$(ECO_RECORD_CAP_SCALE)" > $(ECO_REPORTS)/record_eco.log 2>&1
	grep -h 'FLW-096[0-9]\|FLW-097[0-9]' $(ECO_REPORTS)/record_eco.log
	test -f $@

$(ECO_DEFS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report > $(ECO_REPORTS)/6_report.log 2>&1 || (tail -20 $(ECO_REPORTS)/6_report.log; exit 1)
	mkdir -p $(@D)
	STAGE_ODB=$(ECO_RESULTS)/6_final.odb STAGE_DEF=$@ $(LAYOUT_RUN) flow/write_def.tcl > $(ECO_DEFS)/6_final.log 2>&1

$(ECO_FINAL)/pebble_trk.gds: $(ECO_DEFS)/6_final.def flow/gds_pins.py
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds > $(ECO_REPORTS)/gds.log 2>&1 || (tail -20 $(ECO_REPORTS)/gds.log; exit 1)
	mkdir -p $(ECO_FINAL)
	$(GDS_RUN) flow/gds_pins.py $(ECO_RESULTS)/6_final.gds $@ > $(ECO_FINAL)/gds.log 2>&1

$(ECO_FINAL)/pebble_trk.v: $(ECO_DEFS)/6_final.def
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.v $@

# the routed database is written with the final DEF
$(ECO_RESULTS)/6_final.odb: $(ECO_DEFS)/6_final.def ;
