set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)

# layout views, parasitics and constraints come from the routed database
if {$step in {lef spef sdc lib}} {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_db $::env(HANDOFF_ODB)
}

# Port budgets in the SDC count from the registers' mean clock arrival. It is measured only once
# the parasitics are read and the tree is declared built, as in sign-off.
if {$step in {sdc lib}} {
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
}

# abstract and timing view as a chip reads them: the block under a small top
if {$step in {views latency}} {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  read_lef $out/pebble_trk.lef
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_liberty $out/pebble_trk_$::env(HANDOFF_CORNER).lib

  # a top with the block's ports, one bus per bused port
  set block [get_lib_cells pebble_trk_$::env(HANDOFF_CORNER)/pebble_trk]
  set widths {}
  foreach pin [get_lib_pins -of_objects $block] {
    set name [get_property $pin name]
    set base [regsub {\[[0-9]+\]$} $name {}]
    regexp {\[([0-9]+)\]$} $name -> bit
    set index [expr {$base eq $name ? -1 : $bit}]
    dict set directions $base [get_property $pin direction]
    set high [expr {[dict exists $widths $base] ? [dict get $widths $base] : -1}]
    dict set widths $base [expr {max($index, $high)}]
  }
  set top [open $out/check/view_top.v w]
  puts $top "module view_top ([join [dict keys $widths] {, }]);"
  dict for {base high} $widths {
    set range [expr {$high < 0 ? "" : "\[$high:0\] "}]
    puts $top "  [dict get $directions $base] $range$base;"
  }
  puts $top "  pebble_trk u_block ([join [lmap base [dict keys $widths] {string cat . $base ( $base )}] {, }]);"
  puts $top "endmodule"
  close $top
  puts "view_top: [dict size $widths] ports, [llength [get_lib_pins -of_objects $block]] bits"

  read_verilog $out/check/view_top.v
  link_design view_top
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
}

switch $step {
  lef {
    write_abstract_lef $out/pebble_trk.lef

    # The flow's final netlist leaves out the antenna diodes, whose pins the SPEF still names,
    # and the decoupling cells, whose transistors the GDS holds. The netlist is written here
    # so that it, the SPEF and the GDS hold the same devices; only fill cells are left out.
    write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $out/pebble_trk.v
  }

  spef {
    extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
    write_spef $out/pebble_trk_nominal.spef

    # Sign-off extracts once with the kit's nominal rules and scales capacitance for its slow
    # and fast corners, resistance unchanged. Each corner's SPEF is that extraction scaled alike.
    set nominal [open $out/pebble_trk_nominal.spef]
    set text [read $nominal]
    close $nominal
    foreach {corner scale} $::env(HANDOFF_CAP_SCALE) {
      if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
        error "no *C_UNIT 1 PF line in the extracted SPEF"
      }
      set spef [open $out/pebble_trk_$corner.spef w]
      puts -nonewline $spef $scaled
      close $spef
      puts "wrote $out/pebble_trk_$corner.spef with *C_UNIT $scale PF"
    }
    file delete $out/pebble_trk_nominal.spef
  }

  sdc {
    write_sdc $out/pebble_trk_$::env(HANDOFF_MODE).sdc
  }

  lib {
    write_sdc $out/check/view_$::env(HANDOFF_CORNER).sdc
    write_timing_model -library_name pebble_trk_$::env(HANDOFF_CORNER) $out/pebble_trk_$::env(HANDOFF_CORNER).lib
  }

  views {
    report_lib_cell pebble_trk_$::env(HANDOFF_CORNER)/pebble_trk > $out/check/view_cell_$::env(HANDOFF_CORNER).rpt
    report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 3
    report_checks -path_delay min -group_path_count 1 -digits 3
    report_wns
    report_tns
  }

  insertion {
    # Mean register arrival of each clock for an ideal edge at its pin. The macros are clocked
    # early by design and are left out, as the port budgets leave them out.
    foreach lib $::env(HANDOFF_LIBS) {
      read_liberty $lib
    }
    read_verilog $out/pebble_trk.v
    link_design pebble_trk
    read_spef $out/pebble_trk_$::env(HANDOFF_CORNER).spef
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]

    set figures [open $out/check/insertion_$::env(HANDOFF_CORNER).txt w]
    puts $figures "# clock registers mean min max (ns, midway between early and late arrival)"
    foreach clock [all_clocks] {
      set times {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
        lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      }
      set name [get_property $clock name]
      if {![llength $times]} {
        error "no register clock pin found for $name"
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set line [format "%s %d %.4f %.4f %.4f" $name [llength $times] $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      puts $figures $line
      puts "insertion $line"
    }
    close $figures
  }

  latency {
    set corner $::env(HANDOFF_CORNER)
    proc port_slacks {} {
      set slacks {}
      foreach port [get_ports *] {
        set name [get_property $port full_name]
        if {[get_property $port clocks] ne ""} continue
        dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
      }
      return $slacks
    }
    set ideal [port_slacks]

    set insertion {}
    set figures [open $out/check/insertion_$corner.txt]
    foreach line [split [read $figures] \n] {
      if {[regexp {^(\S+) [0-9]+ ([-0-9.]+) [-0-9.]+ [-0-9.]+$} $line -> name mean]} {
        dict set insertion $name $mean
      } elseif {$line ne "" && ![string match #* $line]} {
        error "insertion_$corner.txt: line not understood: $line"
      }
    }
    close $figures

    # Each clock gets a virtual twin for the chip's registers at the block's mean register arrival,
    # and every port delay moves to the twin, while the block's clock pins keep the ideal edge.
    # The arrival is set as source latency, which SDC keeps on a propagated clock.
    write_sdc $out/check/top_$corner.sdc
    set written [open $out/check/top_$corner.sdc]
    set lines [split [read $written] \n]
    close $written
    set sdc [open $out/check/chip_clocks_$corner.sdc w]
    set moved {}
    foreach line $lines {
      if {[regexp {^create_clock -name (\S+) (.*) \[get_ports \{\S+\}\]$} $line -> name options]} {
        if {![dict exists $insertion $name]} {
          error "no insertion delay of $name in insertion_$corner.txt"
        }
        puts $sdc "create_clock -name chip_$name $options"
        puts $sdc "set_clock_latency -source [dict get $insertion $name] \[get_clocks {chip_$name}\]"
      } elseif {[regexp {^set_clock_uncertainty (.*) (\S+)$} $line -> options name]} {
        puts $sdc "set_clock_uncertainty $options chip_$name"
      } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay (\[get_ports \{\S+\}\])$} \
          $line -> direction value name side port]} {
        if {![dict exists $moved $direction$port]} {
          puts $sdc "unset_${direction}_delay -clock \[get_clocks {$name}\] $port"
          dict set moved $direction$port 1
        }
        puts $sdc "set_${direction}_delay $value -clock \[get_clocks {chip_$name}\] $side -add_delay $port"
      } elseif {[regexp {^set_(input|output)_delay|^create_clock|^create_generated_clock} $line]} {
        error "constraint of the top not understood: $line"
      }
    }
    close $sdc
    if {![dict size $moved]} {
      error "no port delay found in the constraints of the top"
    }
    read_sdc $out/check/chip_clocks_$corner.sdc
    set at_insertion [port_slacks]

    # port slacks in ns, ideal top and chip registers at the insertion delay; none where no path
    # is timed
    set table [open $out/check/latency_$corner.rpt w]
    puts $table [format "%-14s %11s %11s %11s %11s" port ideal_setup ideal_hold setup hold]
    set misses 0
    foreach name [lsort -dictionary [dict keys $at_insertion]] {
      set values [concat [dict get $ideal $name] [dict get $at_insertion $name]]
      set cells {}
      foreach value $values {
        if {[string is double -strict $value] && abs($value) < 1e20} {
          lappend cells [format %.3f $value]
        } else {
          lappend cells none
        }
      }
      puts $table [format "%-14s %11s %11s %11s %11s" $name {*}$cells]
      incr misses [llength [lsearch -all -regexp [lrange $cells 2 3] {^-}]]
    }
    close $table
    puts "latency: [dict size $moved] ports timed against the chip clocks, $misses port slacks below zero"

    report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 3
    report_checks -path_delay min -group_path_count 1 -digits 3
    report_wns
    report_tns
  }

  netlist {
    # the routed netlist with its SPEF and SDC, as a chip times the block alone
    foreach lib $::env(HANDOFF_LIBS) {
      read_liberty $lib
    }
    read_verilog $out/pebble_trk.v
    link_design pebble_trk
    read_spef $out/pebble_trk_$::env(HANDOFF_CORNER).spef
    read_sdc $out/pebble_trk_$::env(HANDOFF_MODE).sdc
    report_checks -path_delay max -digits 3
    report_checks -path_delay min -digits 3
    report_wns
    report_worst_slack -min
    report_tns
  }
}
