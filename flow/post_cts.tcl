# The ring clock's tree again, in a call of its own, so that it follows the ring's own
# sinks (Clock tree, in the specification); the new buffers are then legalized.
clock_tree_synthesis {*}$::env(CTS_ARGS) {*}$::env(CTS_RING_ARGS)
detailed_placement

set ::clock_tree_built 1
source $::env(PEBBLE_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose

set reports $::env(STAGE_REPORTS)/cts
set hooks [file dirname [file normalize [info script]]]
file mkdir $reports
estimate_parasitics -placement
source $hooks/report_timing.tcl
report_clock_skew > $reports/skew.txt
report_clock_latency -include_internal_latency > $reports/latency.txt
