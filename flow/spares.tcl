# Spare clusters (Spare cells, in the specification). They are placed after the scan stitch,
# so that no spare flop joins a chain.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set mix {}
foreach {kind master_name} $::env(SPARE_MIX) {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 950 "spare kind $kind: no master $master_name" }
  lappend mix $kind $master
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} { utl::error FLW 951 "no tie master $::env(SPARE_TIE)" }

# row segments: x0 y0 x1 y1 orient site width
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
    [[$row getSite] getWidth]]
}
set ::spare_row_height [expr {[lindex $segments 0 3] - [lindex $segments 0 1]}]
set ::spare_row_base [tcl::mathfunc::min {*}[lmap segment $segments { lindex $segment 1 }]]

# base grid
# Each tile of the core gets one cluster at the centroid of its rows, if rows cover enough
# of it. Tiles over the bank column keep only their channel, so their centroid lies there.
lassign $::env(SPARE_GRID) columns rows
set tile_min $::env(SPARE_TILE_MIN)
set tile_width [expr {double([$core xMax] - [$core xMin]) / $columns}]
set tile_height [expr {double([$core yMax] - [$core yMin]) / $rows}]
set centres {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $tile_width}]
    set y0 [expr {[$core yMin] + $row * $tile_height}]
    set x1 [expr {$x0 + $tile_width}]
    set y1 [expr {$y0 + $tile_height}]
    set area 0.0
    set moment_x 0.0
    set moment_y 0.0
    foreach segment $segments {
      lassign $segment sx0 sy0 sx1 sy1
      set width [expr {min($sx1, $x1) - max($sx0, $x0)}]
      set height [expr {min($sy1, $y1) - max($sy0, $y0)}]
      if {$width <= 0 || $height <= 0} continue
      set piece [expr {double($width) * $height}]
      set area [expr {$area + $piece}]
      set moment_x [expr {$moment_x + $piece * (max($sx0, $x0) + $width / 2.0)}]
      set moment_y [expr {$moment_y + $piece * (max($sy0, $y0) + $height / 2.0)}]
    }
    if {$area >= $tile_min * $tile_width * $tile_height} {
      lappend centres [list [expr {$moment_x / $area}] [expr {$moment_y / $area}] grid]
    }
  }
}
set grid_count [llength $centres]

# extra clusters over the control units
# Each goes to the cell of its unit that lies farthest from every cluster so far, along
# the routing axes, so every extra cluster lowers its unit's largest distance.
set unit_cells [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(u_[a-z]+)\.} [$inst getName] -> unit]} continue
  set box [$inst getBBox]
  dict lappend unit_cells $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach {unit count} $::env(SPARE_UNITS) {
  if {![dict exists $unit_cells $unit]} { utl::error FLW 952 "spare plan: unit $unit has no cells" }
  set points [dict get $unit_cells $unit]
  set nearest [lmap point $points {
    lassign $point x y
    tcl::mathfunc::min {*}[lmap centre $centres { expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])} }]
  }]
  for {set index 0} {$index < $count} {incr index} {
    set far 0
    for {set point 1} {$point < [llength $points]} {incr point} {
      if {[lindex $nearest $point] > [lindex $nearest $far]} { set far $point }
    }
    lassign [lindex $points $far] cx cy
    lappend centres [list $cx $cy $unit]
    set nearest [lmap point $points distance $nearest {
      lassign $point x y
      expr {min($distance, abs($x - $cx) + abs($y - $cy))}
    }]
  }
}
if {[llength $centres] != $::env(SPARE_CLUSTERS)} {
  utl::error FLW 953 "spare plan gives [llength $centres] clusters ($grid_count on the grid), not $::env(SPARE_CLUSTERS)"
}

# occupied stretches of each row line
# Cells and hard blockages count. A region's sites are left to its own cells, except for a
# cluster whose centre lies inside it, as for the grid clusters over the lanes.
proc row_lines {y0 y1} {
  set first [expr {int(floor(double($y0 - $::spare_row_base) / $::spare_row_height))}]
  set last [expr {int(ceil(double($y1 - $::spare_row_base) / $::spare_row_height)) - 1}]
  set lines {}
  for {set line [expr {max($first, 0)}]} {$line <= $last} {incr line} { lappend lines $line }
  return $lines
}

proc occupy {x0 y0 x1 y1 {table spare_occupied}} {
  foreach line [row_lines $y0 $y1] { lappend ::${table}($line) [list $x0 $x1] }
}

array unset ::spare_occupied
array unset ::spare_regions
set ::spare_region_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax] spare_regions
    lappend ::spare_region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set ::spare_line_segments [dict create]
foreach segment $segments {
  dict lappend ::spare_line_segments [lindex [row_lines [lindex $segment 1] [lindex $segment 3]] 0] $segment
}

# The nearest free stretch of sites to (cx, cy) within reach, as x y orient cost. Only
# stretches inside the window are looked at, so the spans near it are all that count.
proc free_site {width cx cy reach} {
  set best {}
  set left [expr {$cx - $reach}]
  set right [expr {$cx + $reach}]
  set in_region 0
  foreach box $::spare_region_boxes {
    lassign $box x0 y0 x1 y1
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} { set in_region 1 }
  }
  foreach line [row_lines [expr {$cy - $reach}] [expr {$cy + $reach}]] {
    if {![dict exists $::spare_line_segments $line]} continue
    set taken [expr {[info exists ::spare_occupied($line)] ? $::spare_occupied($line) : {}}]
    if {!$in_region && [info exists ::spare_regions($line)]} { lappend taken {*}$::spare_regions($line) }
    set near {}
    foreach span $taken {
      if {[lindex $span 1] > $left && [lindex $span 0] < $right} { lappend near $span }
    }
    set near [lsort -integer -index 0 $near]
    foreach segment [dict get $::spare_line_segments $line] {
      lassign $segment sx0 sy0 sx1 sy1 orient site
      set end [expr {min($sx1, $right)}]
      set start [expr {max($sx0, $left)}]
      set y_cost [expr {abs($sy0 + $::spare_row_height / 2.0 - $cy)}]
      foreach span [concat $near [list [list $end $end]]] {
        lassign $span a b
        set gap_end [expr {min($a, $end)}]
        # first site in the gap, then the site nearest the ideal place
        set first [expr {$sx0 + int(ceil(double($start - $sx0) / $site)) * $site}]
        if {$gap_end - $first >= $width} {
          set ideal [expr {$cx - $width / 2.0}]
          set steps [expr {int(round(($ideal - $first) / double($site)))}]
          set steps [expr {max(0, min($steps, ($gap_end - $width - $first) / $site))}]
          set x [expr {$first + $steps * $site}]
          set cost [expr {abs($x + $width / 2.0 - $cx) + $y_cost}]
          if {![llength $best] || $cost < [lindex $best 3]} {
            set best [list $x $sy0 $orient $cost]
          }
        }
        set start [expr {max($start, $b)}]
        if {$start >= $end} break
      }
    }
  }
  return $best
}

proc place_spare {inst cx cy} {
  set master [$inst getMaster]
  set width [$master getWidth]
  foreach reach [list [expr {20 * $::spare_row_height}] [expr {60 * $::spare_row_height}] [expr {200 * $::spare_row_height}]] {
    set site [free_site $width $cx $cy $reach]
    if {[llength $site]} break
  }
  if {![llength $site]} { utl::error FLW 954 "no free sites for [$inst getName]" }
  lassign $site x y orient cost
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  occupy $x $y [expr {$x + $width}] [expr {$y + [$master getHeight]}]
  return $cost
}

# clusters
# The widest cells go first, so the flop sits nearest the centre. Gates, the tie cell and
# the tie net are dont_touch, so that repair neither removes nor buffers them. The flop is
# left free, since the tree builder stops on a dont_touch flop, and its clock pin is tied,
# so the tree never sees it.
proc by_width {a b} {
  expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
}

set spares 0
set area 0.0
set farthest 0.0
set index 0
foreach centre $centres {
  lassign $centre cx cy source
  set cx [expr {round($cx)}]
  set cy [expr {round($cy)}]
  set cluster [format "c%02d" $index]
  incr index

  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { [$tie findITerm [$mterm getName]] connect $low }
  }
  set cells [list $tie]
  foreach {kind master} $mix {
    set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} { [$inst findITerm [$mterm getName]] connect $low }
    }
    lappend cells $inst
  }

  set cost 0
  foreach inst [lsort -command by_width $cells] {
    set master [$inst getMaster]
    set cost [expr {max($cost, [place_spare $inst $cx $cy])}]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    incr spares
  }

  # dont_touch comes last, since a dont_touch cell or net takes no new connection
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
  }
  $low setDoNotTouch 1
  set farthest [expr {max($farthest, $cost / $dbu)}]
  utl::info FLW 955 "spare cluster $cluster ($source) at [format {%.1f %.1f} [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] um, cells within [format %.1f [expr {$cost / $dbu}]] um"
}
global_connect
utl::info FLW 956 "spare cells: [llength $centres] clusters ($grid_count on the grid), $spares cells, [format %.1f $area] um2, farthest [format %.1f $farthest] um from its centre"
