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

# Keep release 1.4's core of 276.48 x 184.14 um, sized for 65% starting
# utilization at 3:2, so that the die and the pins stay in the modem's slot
# (a sixth smaller than release 1.2's die, with a die limit of 53,600 um2).
# The netlist must start between 65% and 66% in it.
set core_width 276.480
set core_height 184.140
set start [expr {($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]
if {$start < 0.65 || $start >= 0.66} {
  utl::error FLW 91 [format "Starting utilization %.2f%% is outside 65%% to 66%% in the fixed core" [expr {100.0 * $start}]]
}

# Both SRAM rows must still fit, with a routing gap where they overlap
set least_height [expr {2 * 84.0 + 12.0}]
if {$core_height < $least_height} {
  utl::error FLW 90 [format "Core height %.2f um leaves no gap between the SRAM rows" $core_height]
}

set margin 2.160
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]

puts [format "Outline: cells %.0f um2, spares %.0f um2 (%d groups), macros %.0f um2, core %.3f x %.3f um, die %.0f um2, utilization %.2f%%" \
  $cell_area $spare_area $::env(SPARE_GROUPS) $macro_area $core_width $core_height \
  [expr {($core_width + 2 * $margin) * ($core_height + 2 * $margin)}] \
  [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]]
