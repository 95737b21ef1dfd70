# Core outline of the compact derivative

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Sum standard cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Add the spare cells, which compact/spare_cells.tcl places after global placement
source [file join [file dirname [info script]] spare_types.tcl]
set group_area 0.0
foreach {type master} $::spare_types {
  set cell [$db findMaster $master]
  set group_area [expr {$group_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
}
set spare_area [expr {$::env(SPARE_GROUPS) * $group_area}]

# Size the core at 65% starting utilization, 3:2 wide. The modem's slot for
# this part is a sixth smaller than release 1.2's die, and the die limit of
# 53,600 um2 is crossed below 64.24%, so the sizes are rounded down to the
# site and row, which keeps the utilization at or just above 65%.
set utilization 0.65
set aspect 1.5
set core_area [expr {($cell_area + $spare_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_width / $aspect}]

# Both SRAM rows must still fit, with a routing gap where they overlap
set least_height [expr {2 * 84.0 + 12.0}]
if {$core_height < $least_height} {
  utl::error FLW 90 [format "Core height %.2f um leaves no gap between the SRAM rows" $core_height]
}

set site_width 0.054
set row_height 0.270
set margin 2.160
set core_width [expr {floor($core_width / $site_width) * $site_width}]
set core_height [expr {floor($core_height / $row_height) * $row_height}]
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]

puts [format "Outline: cells %.0f um2, spares %.0f um2 (%d groups), macros %.0f um2, core %.3f x %.3f um, die %.0f um2, utilization %.2f%%" \
  $cell_area $spare_area $::env(SPARE_GROUPS) $macro_area $core_width $core_height \
  [expr {($core_width + 2 * $margin) * ($core_height + 2 * $margin)}] \
  [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]]
