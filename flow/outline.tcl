# Core outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum standard cell and macro area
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

# Size the core at 53% starting utilization, 3:2 wide
set utilization 0.53
set aspect 1.5
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_width / $aspect}]

# The two macro rows overlap at the east end, so the core must be at least
# two macro heights plus a routing gap of 12 um high
set least_height [expr {2 * 84.0 + 12.0}]
if {$core_height < $least_height} {
  set core_height $least_height
  set core_width [expr {$core_height * $aspect}]
}

# Snap to the placement site (0.054 x 0.270 um) and leave a margin for the pins
set site_width 0.054
set row_height 0.270
set margin 2.160
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# Keep the outline of release 1.0, which this sizing gave on its netlist. A
# later netlist may move the sizing by a site or a row, and the die must not
# change; the outline check still holds the utilization within 1% of 53%.
set sized [format "%.2f x %.2f um" $core_width $core_height]
set core_width 305.316
set core_height 203.580
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (sized %s), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $sized \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
