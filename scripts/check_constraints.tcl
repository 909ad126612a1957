source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
set sdc $::env(CHECK_SDC)
set faults 0

# A query that matches nothing only warns in the timer, so each pattern is looked up
# alone and an empty answer is counted against the constraints.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command timer_$command
  proc $command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-hsc -filter -of_objects}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options} {
      foreach pattern $patterns {
        if {![llength [timer_COMMAND -quiet {*}$options [list $pattern]]]} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
      if {![llength $patterns] && ![llength [timer_COMMAND -quiet {*}$options]]} {
        lappend ::unmatched "COMMAND $args"
      }
    }
    timer_COMMAND {*}$args
  }]
}

if {[catch {read_sdc $sdc} message]} {
  puts "FAIL constraints: $sdc does not read: $message"
  incr faults
}
foreach query [lsort -unique $unmatched] {
  puts "FAIL constraints: $sdc: $query matches nothing"
  incr faults
}

with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints -no_clock }

# Spare flops have their clock and every input tied low and are never timed (Spare cells, in
# the specification), so their pins leave the list, as long as a tie cell drives the pin.
proc tied_low {name} {
  lassign [split $name /] inst_name pin_name
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { return 0 }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tielo [[[$other getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# A warning stays unless every pin listed under it was a spare's.
set kept {}
set spare_pins 0
set header ""
set header_spares 0
foreach line [concat [split [string trimright $gaps] "\n"] [list "Warning: end"]] {
  if {[string trim $line] eq ""} continue
  if {[string match Warning:* $line]} {
    if {$header ne "" && !$header_spares} { lappend kept $header }
    set header $line
    set header_spares 0
    continue
  }
  if {[regexp {^spare_c\d+_flop/\w+$} [string trim $line]] && [tied_low [string trim $line]]} {
    incr spare_pins
    incr header_spares
    continue
  }
  if {$header ne ""} {
    lappend kept $header
    set header ""
  }
  lappend kept $line
}
if {$spare_pins} { puts "note: $spare_pins pins of tied spare flops left out of the untimed pins" }
set gaps [join $kept "\n"]
if {[string trim $gaps] ne ""} {
  puts "FAIL unconstrained: $sdc leaves endpoints untimed"
  set lines [split [string trimright $gaps] "\n"]
  puts [join [lrange $lines 0 40] "\n"]
  if {[llength $lines] > 41} { puts "  ... [expr {[llength $lines] - 41}] more lines" }
  incr faults
}

if {$faults} {
  puts "constraints of [file tail $sdc]: $faults faults"
  exit 1
}
puts "constraints of [file tail $sdc]: every query matches and every endpoint is timed"
