source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

# The tree is judged on nominal arrivals, so the 5% derate of the constraints is taken off.
unset_timing_derate

set block [ord::get_db_block]
set corner $::env(CHECK_CORNER)
set gate_cells {sg13g2_lgcp_1 sg13g2_slgcp_1}

# cell kinds
set registers {}
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set name [[$iterm getInst] getName]
  dict set registers $name 1
  dict set clock_pins $name/[[$iterm getMTerm] getName] $pin
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists ::kinds($name)]} { return $::kinds($name) }
  if {[$master isBlock]} {
    set kind macro
  } elseif {![llength [lsearch -all -exact [lmap mterm [$master getMTerms] { $mterm getIoType }] OUTPUT]]} {
    set kind load
  } elseif {$name in $::gate_cells} {
    set kind gate
  } elseif {[dict exists $::registers [$inst getName]]} {
    set kind register
  } elseif {[get_property [get_lib_cells */$name] is_buffer]} {
    set kind buffer
  } elseif {[get_property [get_lib_cells */$name] is_inverter]} {
    set kind inverter
  } else {
    set kind other
  }
  if {$kind ne "register"} { set ::kinds($name) $kind }
  return $kind
}

# Walk one clock net down to the sinks. Each sink keeps the cells passed (stages), the
# inversions and the gate above it, and each gate its level and the sinks right below it.
proc walk {net stages inversions gate level} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set kind [cell_kind $inst]
    set pin "$name/[[$iterm getMTerm] getName]"
    switch $kind {
      load continue
      macro - register {
        if {![dict exists $::clock_pins $pin]} {
          if {[incr ::tree(data_pins)] <= 3} { puts "note: $pin is on the tree of $::clock_name but is no clock pin" }
          continue
        }
        set ::sinks($pin) [list $kind $stages [expr {$inversions % 2}] $gate $name]
        if {$gate ne ""} { dict lappend ::gates($gate) below $kind }
        continue
      }
      gate {
        set ::gates($name) [dict create level [expr {$level + 1}] parent $gate below {}]
      }
    }
    if {[info exists ::passed($name)]} continue
    set ::passed($name) $kind
    set next_inversions [expr {$inversions + ($kind eq "inverter")}]
    set next_gate [expr {$kind eq "gate" ? $name : $gate}]
    set next_level [expr {$kind eq "gate" ? $level + 1 : $level}]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        walk [$out getNet] [expr {$stages + 1}] $next_inversions $next_gate $next_level
      }
    }
  }
}

# Registers that a port reaches through logic alone, forward from an input or back from an
# output. The cones are walked with a list, since a chain of logic can be deeper than Tcl's
# recursion limit.
proc port_cone {net direction} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      switch [cell_kind $inst] {
        register { set ::port_registers($name) 1 }
        buffer - inverter - other {
          foreach next [$inst getITerms] {
            if {($direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
              lappend nets [$next getNet]
            }
          }
        }
      }
    }
  }
}

# port registers
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(in|out|ring|mbist)_} $name] || $name in $clock_ports || [string match *rst_n $name]} continue
  port_cone [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]
}
if {![array size port_registers]} { error "no port register found" }
puts "port registers: [array size port_registers]"

# arrival of a sink's active edge, from the clock edge that triggers it
proc arrival {clock pin source} {
  with_output_to_variable text [list report_arrival -digits 4 [dict get $::clock_pins $pin]]
  set mark [expr {$source eq "rise" ? "\\^" : "v"}]
  set inverted [lindex $::sinks($pin) 2]
  set edge [expr {($source eq "rise") == !$inverted ? "r" : "f"}]
  if {![regexp "\\($clock $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "no arrival of $clock at $pin:\n$text"
  }
  set late [expr {$edge eq "r" ? $rise_late : $fall_late}]
  if {![string is double -strict $late]} { error "no arrival of $clock at $pin:\n$text" }
  if {$source eq "fall"} { set late [expr {$late - [get_property [get_clocks $clock] period] / 2.0}] }
  return $late
}

proc spread {values} {
  if {![llength $values]} { return none }
  format %.4f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set figures [open $::env(CHECK_FIGURES) w]
puts $figures "# generated by scripts/clock_tree.tcl; do not edit"
puts $figures "corner $corner"

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  array unset sinks
  array unset gates
  array unset passed
  array set tree {data_pins 0}

  set source [get_property $clock sources]
  walk [[$block findBTerm [get_full_name $source]] getNet] 0 0 "" 0
  if {![array size sinks]} { error "$clock_name reaches no register or macro" }

  # cells of the tree
  set count [dict create buffer 0 inverter 0 other 0 gate 0]
  foreach name [array names passed] { dict incr count $passed($name) }

  # gates by role and by level
  set roles [dict create root 0 unit 0 macro 0 register 0]
  set levels {}
  foreach name [array names gates] {
    if {[string match *u_cg_root* $name]} {
      set role root
    } elseif {[string match *u_cg_unit* $name]} {
      set role unit
    } elseif {"macro" in [dict get $gates($name) below]} {
      set role macro
    } else {
      set role register
    }
    dict incr roles $role
    dict incr levels [dict get $gates($name) level]
    if {[dict get $gates($name) level] <= 2} { puts "gate $name: level [dict get $gates($name) level], $role" }
  }

  # stages and arrivals of every sink
  set falling {}
  foreach pin [all_registers -fall_clock $clock_name -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set falling [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
  }
  set stages {}
  set arrivals [dict create register {} macro {} port {}]
  set port_count 0
  foreach pin [array names sinks] {
    lassign $sinks($pin) kind depth inverted gate inst
    lappend stages $depth
    set at [arrival $clock_name $pin [expr {[dict exists $falling $pin] ? "fall" : "rise"}]]
    dict lappend arrivals $kind $at
    if {$kind eq "register" && [info exists port_registers($inst)]} {
      dict lappend arrivals port $at
      incr port_count
    }
  }
  set all [concat [dict get $arrivals register] [dict get $arrivals macro]]

  set lines [list \
    buffers [expr {[dict get $count buffer] + [dict get $count inverter]}] \
    inverters [dict get $count inverter] \
    other_cells [dict get $count other] \
    gates [dict get $count gate] \
    gates_root [dict get $roles root] \
    gates_unit [dict get $roles unit] \
    gates_register [dict get $roles register] \
    gates_macro [dict get $roles macro]]
  foreach level [lsort -integer [dict keys $levels]] { lappend lines gates_level_$level [dict get $levels $level] }
  lappend lines \
    register_pins [llength [dict get $arrivals register]] \
    macro_pins [llength [dict get $arrivals macro]] \
    port_registers $port_count \
    non_clock_pins $tree(data_pins) \
    stages_min [tcl::mathfunc::min {*}$stages] \
    stages_max [tcl::mathfunc::max {*}$stages] \
    insertion_min [format %.4f [tcl::mathfunc::min {*}$all]] \
    insertion_max [format %.4f [tcl::mathfunc::max {*}$all]]
  foreach kind {register macro} {
    set values [dict get $arrivals $kind]
    if {[llength $values]} {
      lappend lines ${kind}_arrival_min [format %.4f [tcl::mathfunc::min {*}$values]]
      lappend lines ${kind}_arrival_max [format %.4f [tcl::mathfunc::max {*}$values]]
    }
  }
  lappend lines \
    skew_registers [spread [dict get $arrivals register]] \
    skew_port_registers [spread [dict get $arrivals port]]

  foreach {figure value} $lines {
    puts $figures "$clock_name $figure $value"
    puts "$clock_name $figure $value"
  }
}
puts $figures end
close $figures
