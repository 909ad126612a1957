add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

set top_width 4.0
set top_inset 2.0
set top_span [expr {$core_height - $top_width - 2 * $top_inset}]
set top_pairs [expr {round($top_span / 100.0 + 0.5)}]
set top_pitch [expr {floor($top_span / ($top_pairs - 0.5) / 0.01) * 0.01}]
set top_offset [expr {$top_inset + $top_width / 2}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.0 -spacing 46.0 -offset 25.0
add_pdn_stripe -grid core -layer TopMetal2 -width $top_width -pitch $top_pitch \
  -spacing [expr {$top_pitch / 2 - $top_width}] -offset $top_offset
# The rail-to-strap stacks are held to a few cut columns (PDN_STACK_COLUMNS). Stacks as wide
# as the 4 um strap took most of the upright tracks of Metal2 and Metal4 in every gcell column
# under a strap, where global routing then overflowed. At 20 ohm a cut, one column raised the
# static drop from 0.58% to 2.0%, two gave 1.36% and three 1.15%, against 5 and 20 tracks of
# global-route overflow.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(PDN_STACK_COLUMNS)
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $memories} { lappend memories $master }
}
define_pdn_grid -macro -name memories -cells $memories -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
