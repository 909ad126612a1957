SYNTHESIS = gatesyn
LAYOUT = /usr/local/bin/laypnr
SIMULATOR = poppy
EQUIVALENCE = eqcheck
PICTURE = openroad

export OPENROAD_EXE = $(LAYOUT)
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# $(3): the dump of the quarter-load run whose activity synthesis prices
SYNTH_POWER_WEIGHT = 1
SYNTH_RUN = SYNTH_ACTIVITY=$(3) SYNTH_POWER_WEIGHT=$(SYNTH_POWER_WEIGHT) taskset -c 0-7 $(SYNTHESIS) tools/synth.tcl $(1) $(2)

# cell count, slack estimate and clock-gate coverage from the synthesis log
SYNTH_SUMMARY = grep -h "FLOW-040\|SEQ-011" $(1)

LAYOUT_RUN = taskset -c 0-7 $(LAYOUT) -no_splash -exit
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE) -no_splash -exit

# The layout tool builds a latency set on a clock pin as skew only when asked, and removes
# the latency from the constraints after the tree is built. Its tree is built of buffers
# alone and aims at 0.2 ns of clock slew at the slow corner (about 0.13 ns at typical). A
# skew bound (-max_skew 0.3) made it put a buffer below nearly every register gate on
# some placements, doubling the tree, so none is given.
export CTS_TREE_ARGS = -latency_as_skew -no_inverters -max_slew 0.2

# Before detailed routing the layout tool's timing repair sizes every cell together, for
# slack and area: on the routed release 1.3 layout, which met timing, a setup repair
# resized 5,243 cells and removed 1,845 buffers. -few_cells keeps it to the cells of the
# failing paths.
export ECO_REPAIR_ARGS = -few_cells

# The layout tool's hold repair also pads ends that meet the margin narrowly, against
# coupling and variation (RSZ-9495), for up to 0.6% of the area: in the ECO round on release
# 2.1's trial layouts that was 461 to 870 buffers. -hold_missed_only keeps it to the ends
# that miss the margin.
export ECO_HOLD_ARGS = -hold_missed_only
