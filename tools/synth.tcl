lassign $argv file_list out_dir
set platform $::env(PLATFORM_DIR)
set sram_lib $::env(SRAM_DIR)
set constraints $::env(SDC_FILE)

set_thread_count 8

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# scan flops come in after the floorplan, so synthesis keeps to plain flops
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dllr* sg13g2_dlhr* sg13g2_dlh* sg13g2_dll*}
unset_dont_use sg13g2_slgcp_1

set sources [split [string trim [read [open $file_list]]] "\n"]
read_rtl -top pebble_trk {*}$sources

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

link_design pebble_trk
read_sdc -read_dir /opt/signoff $constraints

# Synthesis leaves the enables of registers ungated where their reset carries a path
# exception, so here alone the reset and static pins are timed to their clocks.
unset_path_exceptions -from [get_ports {rst_n ring_rst_n test_mode mbist_en}]
set_input_delay 0 -clock clk [get_ports {rst_n test_mode mbist_en}]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_clock_gating -cells sg13g2_slgcp_1

# Synthesis prices power by the quarter-load run of the RTL (the ports' activity from the
# start of the run), with 1% of power worth SYNTH_POWER_WEIGHT % of area; this also chooses
# the register gates by that run.
if {![info exists ::env(SYNTH_ACTIVITY)] || ![file exists $::env(SYNTH_ACTIVITY)]} {
  error "synthesis needs the activity of the quarter-load run (SYNTH_ACTIVITY)"
}
read_activity -scope activity_tb/bench/dut -clock clk $::env(SYNTH_ACTIVITY)
synthesize -power $::env(SYNTH_POWER_WEIGHT) -stages $out_dir/stages

file mkdir $out_dir/reports
report_cell_usage > $out_dir/reports/cells_by_unit.txt
report_design_area > $out_dir/reports/area.txt
report_results > $out_dir/reports/results.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
write_netlist -flat $out_dir/pebble_trk.v
