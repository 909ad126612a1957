set reports $::env(STAGE_REPORTS)/grt
set hooks [file dirname [file normalize [info script]]]
file mkdir $reports

# Hold at the macros' input pins read about 0.07 ns better here than at sign-off's fast
# corner, where the banks' data pins came to 0.03 ns on the extracted layout. Those paths are
# repaired once more with the macros' hold uncertainty raised by that much, and it is then
# set back.
set macro_clocks [get_pins {u_*.u_macro/A_CLK u_*.u_macro/A_BIST_CLK}]
set_clock_uncertainty -hold 0.12 $macro_clocks
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_macro_hold.rpt
write_guides $::env(RESULTS_DIR)/route.guide
unset_clock_uncertainty -hold $macro_clocks

estimate_parasitics -global_routing
source $hooks/report_timing.tcl
