source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)/eco
file mkdir $reports

# Timing sees the extracted wires only once they are read back from a SPEF: without that
# the round timed a wireless layout, read hold at the west inputs and east outputs 0.29 ns
# short and added 56 hold buffers that sign-off does not ask for. Sign-off extracts once with
# the kit's nominal rules and scales capacitance for its slow and fast corners, and the round
# does the same, each corner reading its own scaled copy (ECO_CAP_SCALE, corner and factor).
proc extract {} {
  set nominal $::env(RESULTS_DIR)/7_eco_nominal.spef
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $nominal
  set in [open $nominal]
  set text [read $in]
  close $in
  set corners $::env(CORNERS)
  foreach {corner scale} $::env(ECO_CAP_SCALE) {
    if {$corner ni $corners} {
      utl::error FLW 954 "ECO: no corner $corner is loaded (corners: $corners)"
    }
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
      utl::error FLW 955 "ECO: no *C_UNIT 1 PF line in the extracted SPEF"
    }
    set spef $::env(RESULTS_DIR)/7_eco_$corner.spef
    set out [open $spef w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $corner $spef
  }
  if {[llength $::env(ECO_CAP_SCALE)] != 2 * [llength $corners]} {
    utl::error FLW 956 "ECO: ECO_CAP_SCALE ($::env(ECO_CAP_SCALE)) does not cover the corners $corners"
  }
}

# The port budgets count from the registers' mean clock arrival, which the constraints
# measure when they are read: the parasitics come first, as in sign-off.
extract
set ::clock_tree_built 1
source $::env(PEBBLE_SDC)
if {[info exists ::env(ECO_TRIAL_SDC)] && $::env(ECO_TRIAL_SDC) ne ""} {
  utl::warn FLW 959 "ECO: trial round, reading $::env(ECO_TRIAL_SDC) after the flow's constraints"
  source $::env(ECO_TRIAL_SDC)
}
set_propagated_clock [all_clocks]

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# timing on the routed layout
report_worst_slack -max -digits 3 > $reports/wns_before.txt
report_worst_slack -min -digits 3 > $reports/hold_before.txt
set before [cell_states]

# decoupling cells
# They are fillers to the placer, so remove_fillers would take them too, and the refill
# after the repair uses only fill cells: the kit's Activ density would drop below 35%.
# They are locked through the round and counted.
set decaps [list]
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend decaps [$inst getName]
  }
}

remove_fillers
global_route -start_incremental

# port registers' clock
source [file dirname [file normalize [info script]]]/port_clocks.tcl

# repair with the routes held
set repair_args [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : ""}]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap {*}$repair_args
}
# hold cells only where an end misses the margin (ECO_HOLD_ARGS): padding beyond it took
# hundreds of buffers and setup slack
set hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : ""}]
if {[worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin {*}$hold_args {*}$repair_args
}

# Capacitance on the extracted wires, scaled for the slow corner as sign-off reads it. The
# flow's estimate held an SRAM read net of release 2.0 under 64 fF that sign-off measured
# at 67.6 fF (run r20-w3).
repair_design -cap_margin 0
detailed_placement
check_placement -verbose

# nets of new, resized or moved cells lose their wires, so that both routers take them again
set touched_cells 0
set touched_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  incr touched_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched_nets [$net getName] $net
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 950 "ECO: $touched_cells cells new, resized or moved, $removed removed, [dict size $touched_nets] nets rerouted"
global_route -end_incremental

# A round with no change keeps the routed layout as it stands. Otherwise the metal fill
# goes while the router works, since it shuts pins in, and comes back after.
if {[dict size $touched_nets] || $removed} {
  set fills 0
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
  }
  utl::info FLW 953 "ECO: $fills fill shapes taken out for routing"
  detailed_route -output_drc $reports/drc.rpt -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $reports/drc.rpt -verbose 1
  }
  density_fill -rules $::env(FILL_CONFIG)
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set kept 0
foreach name $decaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  incr kept
  $inst setPlacementStatus PLACED
}
if {$kept != [llength $decaps]} {
  utl::error FLW 951 "ECO: [expr {[llength $decaps] - $kept}] of [llength $decaps] decoupling cells lost"
}
utl::info FLW 952 "ECO: $kept decoupling cells kept"

extract
source [file dirname [file normalize [info script]]]/report_timing.tcl
report_clock_skew > $reports/skew.txt
orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog $::env(RESULTS_DIR)/7_eco.v

# each corner's slack after the round, and a round that leaves a miss fails the stage
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -format end -digits 3 > $reports/setup_$corner.txt
  report_checks -path_delay min -corner $corner -format end -digits 3 > $reports/hold_$corner.txt
}
set setup [worst_slack -max]
set hold [worst_slack -min]
set final_spread [spread [arrivals $port_pins]]
utl::info FLW 957 "ECO: worst setup slack [format %.3f $setup] ns, worst hold slack [format %.3f $hold] ns, spread of $port_clock over the port registers [format %.3f $final_spread] ns"
if {$setup < $setup_margin || $hold < $hold_margin || $final_spread > $port_target} {
  utl::warn FLW 967 "ECO: the round ends short of its margins ($setup_margin ns setup, $hold_margin ns hold, $port_target ns spread)"
}
if {$setup < 0 || $hold < 0} {
  utl::error FLW 958 "ECO: the round leaves a timing miss"
}
