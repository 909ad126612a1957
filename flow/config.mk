export DESIGN_NAME = pebble_trk
export DESIGN_NICKNAME = pebble_trk
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/
PROJECT_ROOT := $(abspath $(FLOW_DIR)..)
PEBBLE_BUILD ?= $(PROJECT_ROOT)/build/flow
include $(PEBBLE_BUILD)/outline.mk

export VERILOG_FILES = $(PEBBLE_BUILD)/synth/pebble_trk.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/pebble_trk_flow.sdc
export PEBBLE_SDC = $(SDC_FILE)

# memories
BANK = RM_IHPSG13_1P_256x64_c2_bm_bist
TABLE = RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(BANK).lef $(PLATFORM_DIR)/lef/$(TABLE).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(BANK).gds $(PLATFORM_DIR)/gds/$(TABLE).gds
export CORNERS = slow fast
# the SRAM views are the run-time copies that flow.mk writes
MACRO_LIBS = $(PEBBLE_BUILD)/libs
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(MACRO_LIBS)/$(BANK)_slow_1p08V_125C.lib $(MACRO_LIBS)/$(TABLE)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(MACRO_LIBS)/$(BANK)_fast_1p32V_m55C.lib $(MACRO_LIBS)/$(TABLE)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)/$(BANK)_typ_1p20V_25C.lib $(MACRO_LIBS)/$(TABLE)_typ_1p20V_25C.lib

# floorplan
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(FLOW_DIR)pins.tcl
export PINS_FROZEN = $(FLOW_DIR)pins_frozen.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)post_floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)fastroute.tcl
export MACRO_HALO = 5.0
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export TAPCELL_TCL = $(FLOW_DIR)rows.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export PDN_STACK_COLUMNS ?= 2
export POST_PDN_TCL = $(FLOW_DIR)supply_pins.tcl

# the lanes' row under the template macros, core coordinates in um
export ARRAY_LANES = 8
export ARRAY_X = 1280 2440
export ARRAY_Y = 990 1224
# the delay registers of the captured word on the spine, core coordinates in um
export DELAY_X = 790 900
export DELAY_Y = 360 520

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 0

# placement
# The cells need 0.37 of the free area. At 0.42 the placer left empty patches outside the
# array band and packed the band, where every vertical route of the design crosses. At 0.38
# release 2.0's window cells packed against the strap's via stacks at x = 1,035 um, where the
# bank data turn east, and global routing overflowed there by 6 tracks; 0.37 spreads them.
export PLACE_DENSITY = 0.37
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven placement weights nets by slack but keeps none of its own repairs, which it
# made while the cells were still heaped (overflow 0.3: 10% more area in buffers and 77% more
# wire in one step); the resize stage buffers the final placement instead.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)macro_ties.tcl
export MACRO_TIE_GROUP = 8
export MACRO_TIE_SPAN = 50
export SCAN_CHAINS = 8
export SCAN_RING_CHAIN = 7
export SCAN_SYNC_PATTERN = *sync*

# Spare cells for metal-only fixes, placed after the scan stitch (Spare cells, in the
# specification): one mix a cluster, a base grid of tiles over the core, and extra clusters
# over the control units.
export SPARE_MIX = nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1 \
  aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 \
  inv1 sg13g2_inv_1 inv4 sg13g2_inv_4 buf2 sg13g2_buf_2 buf4 sg13g2_buf_4 flop sg13g2_sdfrbpq_1
export SPARE_TIE = sg13g2_tielo
export SPARE_GRID = 7 5
export SPARE_TILE_MIN = 0.25
export SPARE_UNITS = u_predict 2 u_out 2 u_dedup 6 u_match 1 u_table 1 u_clkctl 2 u_ring 1 u_mbist 1
export SPARE_CLUSTERS = 49

export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)report_place.tcl
export PLACE_REPORTS = $(PEBBLE_BUILD)/reports/place
export STAGE_REPORTS = $(PEBBLE_BUILD)/reports

# clock tree
# The leaves are held to the fanout limit of 8, and CTS_ARGS repeats every setting
# because it replaces the separate variables. No buffer distance is given: with one the
# builder repeated every branch at that spacing and doubled the tree.
export CTS_CLUSTER_SIZE = 8
export CTS_MACRO_EARLY = 0.7
export CLOCK_GATE_CELL = sg13g2_slgcp_1
# Buffers up to sg13g2_buf_8: on release 2.0's placement the builder took 107 sg13g2_buf_16 for
# the trunks (80 on release 1.4's), which drew 2.0 mW of the tree's 6.4 mW at full load and put
# quarter load at 8.61 mW of standard cells against 8.57 (run t4); without them 8.23 (run t5).
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -buf_list {$(CTS_BUF_LIST)} $(CTS_TREE_ARGS)
# The ring clock's tree is built again after the core clock's, in a call of its own
# (flow/post_cts.tcl), so that its balance follows the ring's own sinks.
export CTS_RING_ARGS = -clk_nets ring_clk
export PRE_CTS_TCL = $(FLOW_DIR)pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# routing
# Overflow was still falling at the stock 30 rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)post_grt.tcl
# Decoupling cells before detailed routing (see flow/pre_drt.tcl); the remaining gaps get
# fillers widest first, whose Activ counts toward the kit's density.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)pre_drt.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# finishing
# Metal fill on Metal1 to TopMetal2 from the project's fill rules. Without it the block
# misses every metal's minimum density. The platform's 2 x 5 um shapes at 1 um from other
# metal left Metal1 to Metal5 at 23 to 32%, so the rules use shapes from 1 x 1 to 5 x 5 um
# at 0.5 um from other metal and 1 um from each other (the kit's filler rules allow 0.42).
# The platform sets FILL_CONFIG after this file is read, hence the override.
export USE_FILL = 1
override export FILL_CONFIG = $(FLOW_DIR)metal_fill.json
