source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc

set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports

# unescaped instance names, as the RTL writes them
proc find_inst {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  utl::error FLW 960 "record ECO: no instance $name"
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# extracted parasitics, as in sign-off: nominal rules, capacitance scaled for each corner
proc extract {stem} {
  set nominal $::env(RESULTS_DIR)/${stem}_nominal.spef
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $nominal
  set in [open $nominal]
  set text [read $in]
  close $in
  foreach {corner scale} $::env(ECO_CAP_SCALE) {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
      utl::error FLW 961 "record ECO: no *C_UNIT 1 PF line in the extracted SPEF"
    }
    set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    set out [open $spef w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $corner $spef
  }
}

proc timing_summary {tag} {
  set reports $::env(ECO_REPORTS)
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -format end -digits 3 > $reports/setup_${tag}_$corner.txt
    report_checks -path_delay min -corner $corner -format end -digits 3 > $reports/hold_${tag}_$corner.txt
  }
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  utl::info FLW 962 "record ECO: $tag, worst setup slack [format %.3f $setup] ns, worst hold slack [format %.3f $hold] ns"
  return [list $setup $hold]
}

extract 6_eco_before
set ::clock_tree_built 1
source $::env(PEBBLE_SDC)
set_propagated_clock [all_clocks]
timing_summary before
set before [cell_states]

# The record register's bits [21:14] exist in release 1.4 as scan flops on the record
# register's gated clock, with their D input tied low. The ECO feeds them the predictor's
# displacement register through two buffers each: one beside the source flop, so that
# the predictor's own paths see only one more input, and one halfway along the route.
set buffer_master [[ord::get_db] findMaster $::env(ECO_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 963 "record ECO: no cell $::env(ECO_BUFFER)"
}
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# runs of fill cells in each row, to take a new cell's sites from
proc fill_runs {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_fill_* [$master getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend cells $y [list $x [expr {$x + [$master getWidth]}] $inst]
  }
  set runs [list]
  dict for {y row} $cells {
    set run {}
    foreach cell [lsort -integer -index 0 $row] {
      lassign $cell x0 x1 inst
      if {[llength $run] && [lindex $run 1] == $x0} {
        lset run 1 $x1
        lset run 3 [concat [lindex $run 3] [list $inst]]
      } else {
        if {[llength $run]} { lappend runs $run }
        set run [list $x0 $x1 $y [list $inst]]
      }
    }
    if {[llength $run]} { lappend runs $run }
  }
  return $runs
}

# the nearest run of fill that takes the cell; its fill cells go, and the remainder is
# filled again at the end
proc place_in_fill {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance {}
  foreach run [fill_runs] {
    lassign $run x0 x1 row_y cells
    if {$x1 - $x0 < $width} continue
    set cell_x [expr {min(max($x, $x0), $x1 - $width)}]
    set cell_x [expr {$x0 + ($cell_x - $x0) / $::site_width * $::site_width}]
    set distance [expr {abs($cell_x - $x) + abs($row_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $cell_x $row_y $cells]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 964 "record ECO: no free sites for [$inst getName]"
  }
  lassign $best cell_x row_y cells
  set orient [[lindex $cells 0] getOrient]
  set cell_x1 [expr {$cell_x + $width}]
  foreach fill $cells {
    lassign [$fill getLocation] fill_x
    set fill_x1 [expr {$fill_x + [[$fill getMaster] getWidth]}]
    if {$fill_x1 > $cell_x && $fill_x < $cell_x1} {
      odb::dbInst_destroy $fill
    }
  }
  $inst setOrient $orient
  $inst setLocation $cell_x $row_y
  $inst setPlacementStatus PLACED
  return $best_distance
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

global_route -start_incremental
set touched_nets [dict create]
set ties [dict create]
set added [list]
for {set bit 0} {$bit < 8} {incr bit} {
  set field_bit [expr {14 + $bit}]
  set source [find_inst "u_predict.displacement\[$bit\]\$_DFFE_PP0P_"]
  set sink [find_inst "u_out.out_data\[$field_bit\]\$_DFFE_PP0P_"]
  set source_net [[$source findITerm Q] getNet]
  set sink_pin [$sink findITerm D]
  set tie_net [$sink_pin getNet]

  # the D input must still be tied low, as release 1.4 left it
  set tie_driver ""
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} { set tie_driver [$iterm getInst] }
  }
  if {$tie_driver eq "" || [[$tie_driver getMaster] getName] ne "sg13g2_tielo"} {
    utl::error FLW 965 "record ECO: D of [$sink getName] is not tied low"
  }
  dict set ties [$tie_driver getName] $tie_driver
  dict set touched_nets [$tie_net getName] $tie_net
  dict set touched_nets [$source_net getName] $source_net

  lassign [$source getLocation] source_x source_y
  lassign [$sink getLocation] sink_x sink_y
  set mid_x [expr {($source_x + $sink_x) / 2}]
  set mid_y [expr {($source_y + $sink_y) / 2}]

  set near [odb::dbInst_create $block $buffer_master eco_disp${bit}_near]
  set half [odb::dbInst_create $block $buffer_master eco_disp${bit}_half]
  set near_net [new_net eco_disp${bit}_near_out]
  set half_net [new_net eco_disp${bit}_half_out]
  $sink_pin disconnect
  [$near findITerm A] connect $source_net
  [$near findITerm X] connect $near_net
  [$half findITerm A] connect $near_net
  [$half findITerm X] connect $half_net
  $sink_pin connect $half_net
  dict set touched_nets [$near_net getName] $near_net
  dict set touched_nets [$half_net getName] $half_net

  set near_distance [place_in_fill $near $source_x $source_y]
  set half_distance [place_in_fill $half $mid_x $mid_y]
  lappend added [list [$near getName] "buffer beside the source flop" $near_distance]
  lappend added [list [$half getName] "buffer halfway to the record flop" $half_distance]
}

# tie cells left without a load go with their net
set removed [list]
dict for {name tie} $ties {
  set net [[$tie findITerm L_LO] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    lappend removed $name
  }
}

check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# every cell but the new ones, and the removed tie cells, where it was
set after [cell_states]
set moved 0
dict for {name state} $before {
  if {[lsearch -exact $removed $name] >= 0} continue
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    utl::warn FLW 966 "record ECO: $name changed"
    incr moved
  }
}
if {$moved} {
  utl::error FLW 967 "record ECO: $moved cells of the routed layout changed"
}

# the changed nets lose their wires, so that both routers take them again
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 968 "record ECO: [llength $added] cells added, [llength $removed] removed, [dict size $touched_nets] nets rerouted"
global_route -end_incremental

# The metal fill shuts pins in, so it goes while the router works and comes back after.
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
utl::info FLW 969 "record ECO: $fills fill shapes taken out for routing"
detailed_route -output_drc $reports/drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $reports/drc.rpt -verbose 1
}
density_fill -rules $::env(FILL_CONFIG)
global_connect

set out [open $reports/cells.txt w]
foreach cell $added {
  puts $out [format "added %-18s %-32s %6.1f um from its target" [lindex $cell 0] [lindex $cell 1] \
    [expr {[lindex $cell 2] / 1000.0}]]
}
foreach name $removed {
  puts $out "removed $name tie cell left without a load"
}
close $out

extract 6_eco_after
lassign [timing_summary after] setup hold
if {$setup < 0 || $hold < 0} {
  utl::error FLW 970 "record ECO: the change leaves a timing miss"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
