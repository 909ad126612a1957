# design repair gives every tied pin of a macro a tie cell of its own; neighbouring pins on
# one edge share one instead, and the shared nets are dont_touch so that later repairs keep them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_size $::env(MACRO_TIE_GROUP)
if {$group_size > 8} { utl::error FLW 960 "MACRO_TIE_GROUP $group_size is over the fanout limit of 8" }
set span [expr {round($::env(MACRO_TIE_SPAN) * $dbu)}]

proc sole_tie {net} {
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} { return "" }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1} { return "" }
  if {![string match sg13g2_tie* [[$driver getMaster] getName]]} { return "" }
  return $driver
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set kept 0
set removed 0
foreach macro $macros {
  # tied pins by tie kind and edge
  set pins [dict create]
  set mbox [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal]} continue
    set tie [sole_tie [$iterm getNet]]
    if {$tie eq ""} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edges [list \
      [list [expr {abs($y - [$mbox yMin])}] south $x] [list [expr {abs([$mbox yMax] - $y)}] north $x] \
      [list [expr {abs($x - [$mbox xMin])}] west $y] [list [expr {abs([$mbox xMax] - $x)}] east $y]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance edge along
    dict lappend pins "[[$tie getMaster] getName] $edge" [list $along $iterm $tie]
  }

  # runs along the edge, served by the middle pin's tie cell
  dict for {key members} $pins {
    set group {}
    set members [lsort -integer -index 0 $members]
    lappend members {}
    foreach member $members {
      if {[llength $group] && ([llength $member] == 0 || [llength $group] == $group_size ||
                               [lindex $member 0] - [lindex $group 0 0] > $span)} {
        set middle [expr {[llength $group] / 2}]
        lassign [lindex $group $middle] - middle_pin keep
        set net [$middle_pin getNet]
        foreach other [lreplace $group $middle $middle] {
          lassign $other - iterm tie
          set old [$iterm getNet]
          $iterm disconnect
          $iterm connect $net
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old
          incr removed
        }
        # dont_touch last, since a dont_touch net takes no new connection
        $keep setDoNotTouch 1
        $net setDoNotTouch 1
        incr kept
        set group {}
      }
      if {[llength $member]} { lappend group $member }
    }
  }
}
utl::info FLW 961 "macro tie cells: $kept serve runs of up to $group_size tied pins within $::env(MACRO_TIE_SPAN) um, $removed removed"
