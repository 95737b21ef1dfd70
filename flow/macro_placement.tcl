# SRAM rows and pin channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Find the SRAMs by master and name them by their wrapper instance
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^(u_[a-z0-9_]+)[./]u_macro$} [$inst getName] -> wrapper]} {
    utl::error FLW 1 "Unexpected macro [$inst getName]"
  }
  dict set macros $wrapper $inst
}

# Each pair faces a common pin channel: the left macro is mirrored (MY) so
# that its pins face east, the right one stays R0 with its pins facing west.
# Pairs abut back to back.
proc place_row {macros pairs channels x y} {
  global dbu
  set channel_boxes {}
  foreach pair $pairs channel $channels {
    lassign $pair left right
    set left_inst [dict get $macros $left]
    set right_inst [dict get $macros $right]
    set height [expr {double([[$left_inst getMaster] getHeight]) / $dbu}]

    place_macro -macro_name [$left_inst getName] -location [list $x $y] -orientation MY
    set channel_lx [expr {double([[$left_inst getBBox] xMax]) / $dbu}]
    set x [expr {$channel_lx + $channel}]
    place_macro -macro_name [$right_inst getName] -location [list $x $y] -orientation R0
    set channel_ux [expr {double([[$right_inst getBBox] xMin]) / $dbu}]
    lappend channel_boxes [list $channel_lx $y $channel_ux [expr {$y + $height}]]
    set x [expr {double([[$right_inst getBBox] xMax]) / $dbu}]
  }
  return [list $x $channel_boxes]
}

# Width of a row of pairs
proc row_width {macros pairs channels} {
  global dbu
  set width 0.0
  foreach pair $pairs channel $channels {
    foreach name $pair {
      set width [expr {$width + double([[[dict get $macros $name] getMaster] getWidth]) / $dbu}]
    }
    set width [expr {$width + $channel}]
  }
  return $width
}

# South row, flush with the south and west edges
set south_pairs {
  {u_statistics_ram u_aggressor_ram}
  {u_tone_ram_0 u_tone_ram_1}
  {u_tone_ram_2 u_tone_ram_3}
}
set south_channels {10 14 14}
lassign [place_row $macros $south_pairs $south_channels $core_lx $core_ly] south_end south_boxes

# North row, flush with the north and east edges
set north_pairs {
  {u_serving_ram u_llr_ram_0}
  {u_llr_ram_1 u_llr_ram_2}
}
set north_channels {10 10}
set north_width [row_width $macros $north_pairs $north_channels]
set north_height [expr {double([[[dict get $macros u_serving_ram] getMaster] getHeight]) / $dbu}]

# place_macro puts each macro on the M4 track grid, so step the row back
# by whole tracks until it lies inside the core
set track 0.048
set north_x [expr {floor(($core_ux - $north_width) / $track) * $track}]
set north_y [expr {floor(($core_uy - $north_height) / $track) * $track}]
for {set attempt 0} {$attempt < 4} {incr attempt} {
  lassign [place_row $macros $north_pairs $north_channels $north_x $north_y] north_end north_boxes
  set top [expr {double([[[dict get $macros u_serving_ram] getBBox] yMax]) / $dbu}]
  if {$north_end <= $core_ux + 1e-6 && $top <= $core_uy + 1e-6} {
    break
  }
  if {$north_end > $core_ux + 1e-6} {
    set north_x [expr {$north_x - $track}]
  }
  if {$top > $core_uy + 1e-6} {
    set north_y [expr {$north_y - $track}]
  }
}

# Refuse an outline that the rows do not fit
if {$south_end > $core_ux || $north_y < $core_ly + 84.0 + 4.0 || $north_end > $core_ux + 1e-6} {
  utl::error FLW 2 "The SRAM rows do not fit the core"
}

# Keep logic out of the pin channels but for the SRAM interface registers
# and their hold buffers, which the placer may still put there
foreach box [concat $south_boxes $north_boxes] {
  lassign $box lx ly ux uy
  set blockage [odb::dbBlockage_create $block \
    [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  $blockage setSoft
}

# Check that every SRAM is placed
foreach name [dict keys $macros] {
  set inst [dict get $macros $name]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    utl::error FLW 3 "$name is not placed"
  }
  $inst setPlacementStatus FIRM
}
puts [format "SRAM rows: south %.2f um wide, north %.2f um wide, %.3f um from the east edge" \
  [expr {$south_end - $core_lx}] [expr {$north_end - $north_x}] [expr {$core_ux - $north_end}]]
