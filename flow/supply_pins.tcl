set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[$block getTech] findLayer TopMetal2]
set pin_length [expr {round(10.0 * $dbu)}]

# taps at fractions of the die width, three north and two south
set taps {north {1 6} north {1 2} north {5 6} south {1 4} south {3 4}}

foreach net_name {VDD VSS} kind {POWER GROUND} {
  set net [$block findNet $net_name]
  set north {}
  set south {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      if {$north eq "" || [$wire yMax] > [$north yMax]} { set north $wire }
      if {$south eq "" || [$wire yMin] < [$south yMin]} { set south $wire }
    }
  }
  if {$north eq "" || $north eq $south} {
    utl::error FLW 921 "$net_name has fewer than two TopMetal2 straps"
  }

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  $bterm setSigType $kind
  $bterm setIoType INOUT
  $bterm setSpecial

  foreach {edge fraction} $taps {
    set strap [set $edge]
    lassign $fraction numerator denominator
    set x [expr {[$die xMin] + [$die dx] * $numerator / $denominator}]
    set x [expr {max([$strap xMin], min($x - $pin_length / 2, [$strap xMax] - $pin_length)) / 10 * 10}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x [$strap yMin] [expr {$x + $pin_length}] [$strap yMax]
    $pin setPlacementStatus FIRM
    utl::info FLW 931 [format "%s tap on the %s strap at (%.2f, %.2f)" $net_name $edge \
      [expr {($x + $pin_length / 2.0) / $dbu}] [expr {([$strap yMin] + [$strap yMax]) / 2.0 / $dbu}]]
  }
}
