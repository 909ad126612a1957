# the tree is balanced on estimated wires, and the spread of the port registers' clock can
# grow once routed; buffers above the latest ones are sized up, a step at a time, and a step
# that delays the clock's latest register or hastens the earliest port register is taken back
set port_clock $::env(ECO_PORT_CLOCK)
set port_target $::env(ECO_PORT_SKEW)
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# registers in the logic cones of the data ports, gates and macros left out
proc port_registers {} {
  set found [dict create]
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(in|out|ring|mbist)_} $name] || $name in $clock_ports || [string match *rst_n $name]} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
        if {[$master isSequential]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach next [$inst getITerms] {
          if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} { lappend nets [$next getNet] }
        }
      }
    }
  }
  return $found
}

proc port_clock_pins {clock_name} {
  set pins [dict create]
  dict for {name inst} [port_registers] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} continue
    if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] $clock_name] < 0} continue
    dict set pins $name [list $iterm $pin]
  }
  return $pins
}

proc arrivals {pins} {
  set times [dict create]
  dict for {name found} $pins { dict set times $name [get_property [lindex $found 1] arrival_max_rise] }
  return $times
}

proc spread {times} {
  set values [dict values $times]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc latest_register {clock_name} {
  set latest 0.0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { set latest [expr {max($latest, $arrival)}] }
  }
  return $latest
}

# buffers and gates above a clock pin, nearest first
proc tree_above {iterm} {
  set cells {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* { set input A }
      sg13g2_slgcp_* { set input CLK }
      default { break }
    }
    lappend cells $inst
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} break
  }
  return $cells
}

set port_pins [port_clock_pins $port_clock]
if {![dict size $port_pins]} { utl::error FLW 962 "ECO: no register on a port path is clocked by $port_clock" }
set times [arrivals $port_pins]
set first_spread [spread $times]
set latest [latest_register $port_clock]
set sized {}
set refused {}
for {set step 0} {$step < 40 && [spread $times] > $port_target} {incr step} {
  set early [tcl::mathfunc::min {*}[dict values $times]]
  set middle [expr {($early + [tcl::mathfunc::max {*}[dict values $times]]) / 2.0}]

  # nearest buffer above the latest register with no early port register below it
  set choice ""
  set last [lindex [lsort -real -decreasing -stride 2 -index 1 $times] 0]
  foreach cell [tree_above [lindex [dict get $port_pins $last] 0]] {
    set master [[$cell getMaster] getName]
    set index [lsearch -exact $buffer_sizes $master]
    if {$index < 0 || $index == [llength $buffer_sizes] - 1 || [$cell getName] in $refused} continue
    set early_below 0
    dict for {name found} $port_pins {
      if {[dict get $times $name] <= $middle && $cell in [tree_above [lindex $found 0]]} {
        set early_below 1
        break
      }
    }
    if {$early_below} break
    set choice [list $cell $master [lindex $buffer_sizes [expr {$index + 1}]]]
    break
  }
  if {$choice eq ""} break

  lassign $choice cell smaller bigger
  replace_cell [$cell getName] $bigger
  if {[[$cell getMaster] getName] ne $bigger} {
    utl::error FLW 966 "ECO: [$cell getName] could not be sized to $bigger"
  }
  set new_times [arrivals $port_pins]
  set new_latest [latest_register $port_clock]
  set new_early [tcl::mathfunc::min {*}[dict values $new_times]]
  if {$new_latest > $latest + 0.001 || $new_early < $early - 0.001} {
    replace_cell [$cell getName] $smaller
    lappend refused [$cell getName]
    continue
  }
  lappend sized "[$cell getName] $smaller -> $bigger"
  set times $new_times
  set latest $new_latest
}
utl::info FLW 964 "ECO: spread of $port_clock over the port registers [format %.3f $first_spread] ns, then [format %.3f [spread $times]] ns against $port_target ns, in [llength $sized] sizing steps: $sized"
