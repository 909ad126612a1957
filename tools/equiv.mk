comma := ,
EQUIV_BUILD := $(FLOW_BUILD)/equiv
EQUIV_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_LIBERTY := $(subst ' ','$(comma) ',$(foreach lib,$(EQUIV_LIBS),'$(lib)'))
EQUIV_THREADS ?= 8
EQUIV_CPUS ?= 0-7
EQUIV_BUDGET_S ?= 900

.PHONY: equiv equiv-x-bad

# $(1): sources, $(2): reference file, $(3): findings file, $(4): log
define equiv_reference
	taskset -c $(EQUIV_CPUS) $(SYNTHESIS) ref --top pebble_trk $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $(3) -o $(2) $(1) > $(4) 2>&1 || (tail -20 $(4); exit 1)
endef

# The proof runs with golden_x: free, so a read past the end of an array, an undriven net or a
# case that leaves its value open stops the step here with its findings. The reference writer
# also reports the unused default of a choice between branches that exclude each other as
# "x Const"; no input reaches it, and the proof fails if one could.
define equiv_x_check
	found=$$(grep -E '^(x|z|undriven|full_case|parallel_case) ' $(1) | grep -v '^x Const in '); \
	grep '^x Const in ' $(1) | sed 's/$$/ (left to the proof)/'; \
	if [ -n "$$found" ]; then \
	  echo "$$found"; grep -E '^warning .*pass the end' $(1); \
	  echo "equivalence: the reference holds an x (findings in $(1)), no proof run"; exit 1; \
	fi
endef

# The reference and the netlist copy both lose scan_out, which the RTL ties low and the
# stitched chains drive. eqcheck refuses inputs in its working folder and paths through
# a link, so it runs in the real folder with its inputs in in/.
equiv: $(DEFS)/3_5_place_dp.def
	rm -rf $(EQUIV_BUILD)
	mkdir -p $(EQUIV_BUILD)/in
	STAGE_ODB=$(RESULTS)/3_5_place_dp.odb STAGE_NETLIST=$(EQUIV_BUILD)/placed.v $(LAYOUT_RUN) flow/write_netlist.tcl \
	  > $(EQUIV_BUILD)/write_netlist.log 2>&1 || (tail -20 $(EQUIV_BUILD)/write_netlist.log; exit 1)
	python3 scripts/drop_ports.py $(EQUIV_BUILD)/placed.v $(EQUIV_BUILD)/in/placed.v --port scan_out
	$(call equiv_reference,$(RTL_FILES),$(EQUIV_BUILD)/in/reference.v,$(EQUIV_BUILD)/findings.txt,$(EQUIV_BUILD)/reference.log)
	if grep -q '^stop' $(EQUIV_BUILD)/findings.txt; then grep '^stop' $(EQUIV_BUILD)/findings.txt; exit 1; fi
	$(call equiv_x_check,$(EQUIV_BUILD)/findings.txt)
	cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_BUILD)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@GOLDEN_X@|free|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv_job.yaml.in > $(EQUIV_BUILD)/job.yaml
	cd "$$(realpath $(EQUIV_BUILD))" || exit 1; start=$$(date +%s); status=0; \
	  taskset -c $(EQUIV_CPUS) $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || status=$$?; \
	  tail -15 run.log; echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# A copy of the RTL whose pass tables stop at the last pass, as they did before every 3-bit
# pass number had an entry, must stop at the findings.
equiv-x-bad:
	rm -rf $(EQUIV_BUILD)/bad
	mkdir -p $(EQUIV_BUILD)/bad
	cp -r rtl $(EQUIV_BUILD)/bad/rtl
	sed -i 's/PASS_ENTRIES = 8;/PASS_ENTRIES = 6;/' $(EQUIV_BUILD)/bad/rtl/trk_pkg.sv
	grep -q 'PASS_ENTRIES = 6;' $(EQUIV_BUILD)/bad/rtl/trk_pkg.sv
	$(call equiv_reference,$(addprefix $(EQUIV_BUILD)/bad/,$(RTL_FILES)),$(EQUIV_BUILD)/bad/reference.v,$(EQUIV_BUILD)/bad/findings.txt,$(EQUIV_BUILD)/bad/reference.log)
	! ( $(call equiv_x_check,$(EQUIV_BUILD)/bad/findings.txt) )
	@echo "equivalence stopped at the findings of the short tables, as it must"
