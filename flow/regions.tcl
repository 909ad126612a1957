# The lanes sit in a row under the template macros, so that the template row and the
# window operands are broadcast along the row on the horizontal layers. Each lane gets
# an inclusive region of its own; other cells may share it, and everything else is
# left to the placer, which pulls the window onto the spine and the match and
# duplicate logic toward the record registers at the east edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

lassign $::env(ARRAY_X) array_west array_east
lassign $::env(ARRAY_Y) array_south array_north
set lanes $::env(ARRAY_LANES)
set lane_width [expr {($array_east - $array_west) / double($lanes)}]

set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_corr\.g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
    dict lappend members $lane $inst
  }
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set x0 [expr {round(($core_x + $array_west + $lane * $lane_width) * $dbu)}]
  set x1 [expr {round(($core_x + $array_west + ($lane + 1) * $lane_width) * $dbu)}]
  set y0 [expr {round(($core_y + $array_south) * $dbu)}]
  set y1 [expr {round(($core_y + $array_north) * $dbu)}]
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst [dict get $members $lane] {
    $group addInst $inst
  }
  utl::info FLW 940 "lane $lane: [llength [dict get $members $lane]] cells in x [expr {$x0 / $dbu}] to [expr {$x1 / $dbu}], y [expr {$y0 / $dbu}] to [expr {$y1 / $dbu}]"
}

if {[info exists ::env(WINDOW_X)] && $::env(WINDOW_X) ne ""} {
  lassign $::env(WINDOW_X) window_west window_east
  lassign $::env(WINDOW_Y) window_south window_north
  set region [odb::dbRegion_create $block window]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(($core_x + $window_west) * $dbu)}] [expr {round(($core_y + $window_south) * $dbu)}] \
    [expr {round(($core_x + $window_east) * $dbu)}] [expr {round(($core_y + $window_north) * $dbu)}]
  set group [odb::dbGroup_create $region window]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match u_window.* [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  utl::info FLW 941 "window: $count cells in x $window_west to $window_east, y $window_south to $window_north (core)"
}

# The delay registers of the captured word stay on the spine beside the bank channels,
# whose registers load the word, rather than being drawn east by the ingest unit's control.
if {[info exists ::env(DELAY_X)] && $::env(DELAY_X) ne ""} {
  lassign $::env(DELAY_X) delay_west delay_east
  lassign $::env(DELAY_Y) delay_south delay_north
  set region [odb::dbRegion_create $block delay]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(($core_x + $delay_west) * $dbu)}] [expr {round(($core_y + $delay_south) * $dbu)}] \
    [expr {round(($core_x + $delay_east) * $dbu)}] [expr {round(($core_y + $delay_north) * $dbu)}]
  set group [odb::dbGroup_create $region delay]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match u_clkctl.cap_data* [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count < 32} {
    utl::error FLW 944 "delay registers: $count cells, fewer than the 32 bits of the captured word"
  }
  utl::info FLW 943 "delay registers: $count cells in x $delay_west to $delay_east, y $delay_south to $delay_north (core)"
}
