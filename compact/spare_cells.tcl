# Spare cell groups

# The flow sources this step inside a procedure, so the names that the
# procedures below share are made global
global block db dbu rows taken obstacles core_lx core_ly core_ux core_uy site placed_groups plan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] spare_types.tcl]

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set halo [expr {round(2.0 * $dbu)}]
set group_width 0
foreach {type master} $::spare_types {
  incr group_width [[$db findMaster $master] getWidth]
}

# Rows by their lower edge, and the fixed cells in them (taps). The
# globally placed cells are left to the detailed placer, which moves them
# off the spares.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Macros with their halos, and the pin channels between them, which the
# macro placement step covers with soft blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
if {![llength $channels]} {
  utl::error FLW 91 "No pin channel blockages found for the spare groups"
}

# Snap a y to the row at or below it
proc row_at {y} {
  global rows
  set best ""
  foreach row_y [dict keys $rows] {
    if {$row_y <= $y && ($best eq "" || $row_y > $best)} {
      set best $row_y
    }
  }
  return $best
}

# Snap a y to the row at or above it
proc row_above {y} {
  global rows
  set best ""
  foreach row_y [dict keys $rows] {
    if {$row_y >= $y && ($best eq "" || $row_y < $best)} {
      set best $row_y
    }
  }
  return $best
}

# Free spans of the row at y, between core edges, macros and channels
proc free_spans {y} {
  global obstacles core_lx core_ux rows
  set height [expr {round(0.27 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set cuts {}
  foreach box $obstacles {
    lassign $box lx ly ux uy
    if {$ly < $y + $height && $uy > $y} {
      lappend cuts [list $lx $ux]
    }
  }
  set spans {}
  set start $core_lx
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut lx ux
    if {$lx > $start} {
      lappend spans [list $start $lx]
    }
    set start [expr {max($start, $ux)}]
  }
  if {$start < $core_ux} {
    lappend spans [list $start $core_ux]
  }
  return $spans
}

# Place one group along its row from x, stepping past taps and row ends
set site [expr {round(0.054 * $dbu)}]
set placed_groups 0
set plan {}
proc place_group {x y} {
  global block db rows taken site placed_groups plan core_lx
  set name [format "spare_g%02d" $placed_groups]
  set orient [lindex [lindex [dict get $rows $y] 0] 2]
  set cursor [expr {$core_lx + (($x - $core_lx) / $site) * $site}]
  set cells [dict create]
  foreach {type master_name} $::spare_types {
    set master [$db findMaster $master_name]
    set width [$master getWidth]
    for {set step 0} {$step < 400} {incr step} {
      set clear 1
      foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        lassign $span lx ux
        if {$lx < $cursor + $width && $ux > $cursor} {
          set clear 0
          set cursor $ux
        }
      }
      set inside 0
      foreach row [dict get $rows $y] {
        lassign $row lx ux
        if {$cursor >= $lx && $cursor + $width <= $ux} {
          set inside 1
        }
      }
      if {$clear && $inside} {
        break
      }
      if {$clear} {
        set cursor [expr {$cursor + $site}]
      }
    }
    if {!$clear || !$inside} {
      utl::error FLW 92 "No room for $name in the row at [expr {$y / 1000.0}] um"
    }
    set inst [odb::dbInst_create $block $master "${name}_$type"]
    $inst setOrient $orient
    $inst setLocation $cursor $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $cursor [expr {$cursor + $width}]]
    dict set cells $type $inst
    lappend plan [list [$inst getName] $master_name $cursor $y $orient]
    set cursor [expr {$cursor + $width}]
  }
  incr placed_groups
  return [list $name $cells]
}

# One group at the open end of each pin channel, where its SRAM interface
# registers meet the logic rows
set groups {}
foreach box $channels {
  lassign $box lx ly ux uy
  set x [expr {($lx + $ux - $group_width) / 2}]
  if {$ly - $core_ly < $core_uy - $uy} {
    set y [row_above [expr {$uy + $halo}]]
  } else {
    set y [row_at [expr {$ly - $halo - 2 * round(0.27 * $dbu)}]]
  }
  lappend groups [place_group $x $y]
}

# The other groups evenly along lines across the free rows, so that no
# logic cell is far from a spare of any type
set channel_count [llength $groups]
set remaining [expr {$::env(SPARE_GROUPS) - $channel_count}]
set free_area 0.0
for {set y $core_ly} {$y < $core_uy} {incr y [expr {round(0.27 * $dbu)}]} {
  foreach span [free_spans $y] {
    set free_area [expr {$free_area + double([lindex $span 1] - [lindex $span 0]) * 0.27 / $dbu}]
  }
}
set core_height [expr {double($core_uy - $core_ly) / $dbu}]
set lines [expr {max(1, round($core_height * sqrt($remaining / $free_area)))}]
set line_spans {}
set total 0
for {set line 0} {$line < $lines} {incr line} {
  set y [row_at [expr {round($core_ly + ($line + 0.5) * ($core_uy - $core_ly) / $lines)}]]
  foreach span [free_spans $y] {
    lassign $span lx ux
    if {$ux - $lx >= 2 * $group_width} {
      lappend line_spans [list $y $lx $ux]
      incr total [expr {$ux - $lx}]
    }
  }
}
set spacing [expr {double($total) / $remaining}]
set along 0
set next [expr {$spacing / 2}]
foreach span $line_spans {
  lassign $span y lx ux
  while {$next < $along + ($ux - $lx) && [llength $groups] < $::env(SPARE_GROUPS)} {
    set x [expr {round($lx + $next - $along - $group_width / 2)}]
    set x [expr {max($lx, min($x, $ux - $group_width))}]
    lappend groups [place_group $x $y]
    set next [expr {$next + $spacing}]
  }
  incr along [expr {$ux - $lx}]
}
if {[llength $groups] != $::env(SPARE_GROUPS)} {
  utl::error FLW 93 "[llength $groups] spare groups placed, $::env(SPARE_GROUPS) planned"
}

# Tie the gate inputs low and leave the outputs open. Each flop is clocked
# from core_clk before the tree is built, holds its state through its own
# inverter, and has its scan enable on scan_en.
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach group $groups {
  lassign $group name cells
  set low [odb::dbNet_create $block "${name}_low"]
  set high [odb::dbNet_create $block "${name}_high"]
  [[dict get $cells tielo] findITerm L] connect $low
  [[dict get $cells tiehi] findITerm H] connect $high
  dict for {type inst} $cells {
    if {[string match flop* $type] || [string match hold* $type] || [string match tie* $type]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
  foreach index {0 1} {
    set flop [dict get $cells flop$index]
    set hold [dict get $cells hold$index]
    set state [odb::dbNet_create $block "${name}_state$index"]
    set feedback [odb::dbNet_create $block "${name}_feedback$index"]
    [$flop findITerm QN] connect $state
    [$hold findITerm A] connect $state
    [$hold findITerm Y] connect $feedback
    [$flop findITerm D] connect $feedback
    [$flop findITerm SI] connect $feedback
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable_net
    foreach net [list $state $feedback] {
      $net setDoNotTouch 1
    }
  }

  # Keep the gates and ties from the repairs. The flops stay free until the
  # tree is built, because the tree builder stops on a held sink.
  foreach net [list $low $high] {
    $net setDoNotTouch 1
  }
  dict for {type inst} $cells {
    if {![string match flop* $type]} {
      $inst setDoNotTouch 1
    }
  }
}
global_connect

# Record the planned places, which the spare check compares with the layout
set orientations {R0 N MX FS MY FN R180 S}
set channel [open $::env(RESULTS_DIR)/spares.tsv w]
puts $channel "# Spare cells as placed after global placement by compact/spare_cells.tcl"
puts $channel "name\tmaster\tx_um\ty_um\torientation"
foreach entry $plan {
  lassign $entry name master x y orient
  puts $channel [format "%s\t%s\t%.3f\t%.3f\t%s" $name $master [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [dict get $orientations $orient]]
}
close $channel
puts [format "Spares: %d groups, %d at pin channel mouths, %d on %d lines %.1f um apart along them" \
  [llength $groups] $channel_count [expr {[llength $groups] - $channel_count}] $lines [expr {$spacing / $dbu}]]

# Save the global placement with the spares
source [file join [file dirname [file dirname [info script]]] flow save_global_place.tcl]
