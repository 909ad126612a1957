set reports $::env(STAGE_REPORTS)/grt
set hooks [file dirname [file normalize [info script]]]
file mkdir $reports

# Hold at the macros' input pins read about 0.1 ns better here than at sign-off's fast
# corner, where the banks' data pins came to 0.03 ns on the extracted layout (0.056 ns on a
# later one). Those paths are repaired once more with the macros' hold uncertainty raised by
# that much, and it is then set back.
set macro_clocks [get_pins {u_*.u_macro/A_CLK u_*.u_macro/A_BIST_CLK}]
set_clock_uncertainty -hold 0.15 $macro_clocks
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_macro_hold.rpt
unset_clock_uncertainty -hold $macro_clocks

# Sign-off takes the extracted capacitance 1.12 times at the slow corner, since the kit's
# rules are nominal only, and SRAM read nets of 58 to 61 fF at nominal failed the macros'
# 64 fF there, some of which this estimate had put under 57 fF. The routed nets are held
# 20% under their capacitance limits, after the hold buffers, which load some of them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin 20
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
source $hooks/report_timing.tcl
