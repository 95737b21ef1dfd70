# Carrier indicator ECO on the release 1.1 layout

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname $::env(LAYER_PARASITICS_FILE)] stage_timing.tcl]

set started [clock seconds]
set stage $::env(ECO1_STAGE)
set results $::env(RESULTS_DIR)
set stages {edit place route fill timing}
set position [lsearch -exact $stages $stage]
if {$position < 0} {
  utl::error FLW 101 "Unknown ECO stage $stage, not one of $stages"
}

# Read the layout that the previous stage saved
if {$position == 0} {
  read_db $::env(ECO1_START)
} else {
  read_db $results/eco1_[lindex $stages [expr {$position - 1}]].odb
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints as the repair on extracted wires reads them
set ::clock_tree_built 1
set ::hold_class_margins 0
set here [pwd]
cd [file dirname [file dirname $::env(LAYOUT_SDC_FILE)]]
read_sdc $::env(LAYOUT_SDC_FILE)
cd $here
set_propagated_clock [all_clocks]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)

# Record of the edit: new cells, registers with their siblings, removed
# cells, and nets whose pins changed
set record_file $results/eco1_edit.record
if {$position == 0} {
  set ::record [dict create cells {} registers {} removed {} nets {}]
} else {
  set channel [open $record_file]
  set ::record [read $channel]
  close $channel
}

proc note_net {net} {
  if {[$net getName] ni [dict get $::record nets]} {
    dict lappend ::record nets [$net getName]
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_fill {inst} {
  return [string match FILLER_* [$inst getName]]
}

# Clock port of a clock pin
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Index rows, cells and fill by height
proc index_rows {block} {
  set ::row_segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_segments [$box yMin] \
      [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set ::row_heights [lsort -integer [dict keys $::row_segments]]
  set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ::occupied [dict create]
  set ::fills [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[is_fill $inst]} {
      dict lappend ::fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
      continue
    }
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
      dict lappend ::occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Find the nearest sites that hold only fill
proc free_sites {x y width} {
  set best {}
  set best_cost 0
  set rows [lsort -integer -index 0 [lmap row_y $::row_heights {list [expr {abs($row_y - $y)}] $row_y}]]
  foreach row $rows {
    lassign $row distance row_y
    if {$best ne {} && $distance >= $best_cost} {
      break
    }
    set cells {}
    if {[dict exists $::occupied $row_y]} {
      set cells [lsort -integer -index 0 [dict get $::occupied $row_y]]
    }
    foreach segment [dict get $::row_segments $row_y] {
      lassign $segment row_start row_end orient site
      set gap_start $row_start
      foreach cell [concat $cells [list [list $row_end $row_end]]] {
        lassign $cell cell_start cell_end
        if {$cell_end <= $gap_start || $cell_start > $row_end} {
          continue
        }
        set gap_end [expr {min($cell_start, $row_end)}]
        if {$gap_end - $gap_start >= $width} {
          set place [expr {min(max($x, $gap_start), $gap_end - $width)}]
          set place [expr {$row_start + (($place - $row_start) / $site) * $site}]
          if {$place < $gap_start} {
            incr place $site
          }
          set cost [expr {abs($place - $x) + $distance}]
          if {$place + $width <= $gap_end && ($best eq {} || $cost < $best_cost)} {
            set best [list $place $row_y $orient]
            set best_cost $cost
          }
        }
        set gap_start [expr {max($gap_start, $cell_end)}]
      }
    }
  }
  return $best
}

# Place a cell centred near (x, y), in place of fill
proc place_on_fill {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set spot [free_sites [expr {$x - $width / 2}] [expr {$y - [$master getHeight] / 2}] $width]
  if {$spot eq {}} {
    utl::error FLW 102 "No free sites for [$inst getName]"
  }
  lassign $spot place_x place_y orient
  set kept {}
  set removed 0
  foreach fill [expr {[dict exists $::fills $place_y] ? [dict get $::fills $place_y] : {}}] {
    lassign $fill fill_start fill_end fill_inst
    if {$fill_end > $place_x && $fill_start < $place_x + $width} {
      odb::dbInst_destroy $fill_inst
      incr removed
    } else {
      lappend kept $fill
    }
  }
  dict set ::fills $place_y $kept
  dict lappend ::occupied $place_y [list $place_x [expr {$place_x + $width}]]
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  return $removed
}

# Legalize the given cells alone, and count the other cells that moved.
# The fill stays locked in place, so the legalizer's warning about fill is
# expected.
proc legalize {block cells} {
  set own [dict create]
  foreach inst $cells {
    dict set own $inst 1
  }
  set others {}
  foreach inst [$block getInsts] {
    if {![dict exists $own $inst]} {
      lappend others $inst [$inst getPlacementStatus] [$inst getLocation]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved 0
  foreach {inst status location} $others {
    if {[$inst getLocation] ne $location} {
      incr moved
    }
    $inst setPlacementStatus $status
  }
  return $moved
}

# Route the given nets again
proc route_nets {block names report} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set rerouted 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1

  # Count markers, open nets and antenna violations
  set markers 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
  set antennas 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      utl::error FLW 141 "Net $name has no wires after routing"
    }
    incr antennas [check_antennas -net $name]
  }
  return [list $rerouted $markers $antennas]
}

# Count the fill cells
proc fill_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      incr count
    }
  }
  return $count
}

switch $stage {
  edit {
    # Time the start layout
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(ECO1_START_SPEF)
    }
    stage_timing eco1_start

    # Clock nets that reach an SRAM
    proc clocks_macro {net {depth 0}} {
      if {$depth > 16} {
        return 0
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
          return 1
        }
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
          continue
        }
        set output [[$iterm getInst] findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL" && [clocks_macro [$output getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
      return 0
    }

    # Port behind a net's repeaters
    proc source_port {net} {
      for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
          return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
          return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      return ""
    }

    # Change file procedures
    proc find_inst {name} {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 110 "No cell $name in the layout"
      }
      return $inst
    }

    proc find_pin {inst pin} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 111 "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
      }
      return $iterm
    }

    # Port nets are held for the buffer that each port has in the layout. A
    # new load of a port goes on the net on the core side of that buffer; any
    # other change of a port net stops the edit.
    proc check_port_net {net} {
      if {[$net isDoNotTouch]} {
        set buffers [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
        utl::error FLW 109 "The change touches the port net [$net getName], which only its port buffer $buffers may use"
      }
    }

    proc core_side {net} {
      if {![$net isDoNotTouch] || [llength [$net getITerms]] != 1} {
        return $net
      }
      set buffer [[lindex [$net getITerms] 0] getInst]
      if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
        return $net
      }
      if {[[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
        return [[$buffer findITerm Y] getNet]
      }
      return [[$buffer findITerm A] getNet]
    }

    proc eco_net {name} {
      if {[$::block findNet $name] ne "NULL"} {
        utl::error FLW 112 "Net $name exists already"
      }
      note_net [odb::dbNet_create $::block $name]
    }

    proc eco_cell {name master_name} {
      set master [$::db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 113 "No cell type $master_name for $name"
      }
      if {[$::block findInst $name] ne "NULL"} {
        utl::error FLW 114 "Cell $name exists already"
      }
      odb::dbInst_create $::block $master $name
      dict lappend ::record cells $name
    }

    # New register as a scan flop on its sibling's leaf and scan enable
    proc eco_register {name master_name sibling_name} {
      if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master_name -> size vt]} {
        utl::error FLW 115 "$name is a $master_name, which has no scan twin"
      }
      set sibling [find_inst $sibling_name]
      if {![string match SDFH* [[$sibling getMaster] getName]]} {
        utl::error FLW 116 "Sibling $sibling_name of $name is no scan flop"
      }
      set leaf [[$sibling findITerm CLK] getNet]
      if {[clocks_macro $leaf]} {
        utl::error FLW 117 "Sibling $sibling_name of $name is clocked from an SRAM branch ([$leaf getName])"
      }
      set scan_enable [[$sibling findITerm SE] getNet]
      if {$scan_enable eq "NULL" || [source_port $scan_enable] ne "scan_en"} {
        utl::error FLW 129 "Scan enable of $sibling_name does not come from scan_en"
      }
      eco_cell $name SDFHx${size}_ASAP7_75t_$vt
      set inst [$::block findInst $name]
      [$inst findITerm CLK] connect $leaf
      [$inst findITerm SE] connect $scan_enable
      note_net $leaf
      note_net $scan_enable
      dict lappend ::record registers $name $sibling_name
    }

    proc eco_disconnect {name pin} {
      set iterm [find_pin [find_inst $name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::error FLW 118 "$name/$pin is not connected"
      }
      check_port_net $net
      note_net $net
      $iterm disconnect
    }

    proc eco_connect {name pin net_name} {
      set inst [find_inst $name]
      if {[dict exists [dict get $::record registers] $name] && $pin in {CLK SE SI}} {
        utl::error FLW 119 "The change file names $pin of the new register $name"
      }
      set iterm [find_pin $inst $pin]
      set net [$::block findNet $net_name]
      if {$net eq "NULL"} {
        utl::error FLW 120 "No net $net_name for $name/$pin"
      }
      if {[$iterm getNet] ne "NULL"} {
        utl::error FLW 121 "$name/$pin is on [[$iterm getNet] getName] and was not disconnected"
      }
      if {[$iterm isInputSignal] && [set inside [core_side $net]] ne $net} {
        puts "eco1 edit: $name/$pin goes on [$inside getName], the core side of the port buffer of [$net getName]"
        set net $inside
      }
      check_port_net $net
      $iterm connect $net
      note_net $net
    }

    # Remove a dead cell, and the nets left empty
    proc eco_remove {name} {
      set inst [find_inst $name]
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          utl::error FLW 122 "$name still drives [$net getName]"
        }
        check_port_net $net
        lappend nets $net
      }
      foreach net $nets {
        note_net $net
      }
      odb::dbInst_destroy $inst
      dict lappend ::record removed $name
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          dict set ::record nets [lsearch -all -inline -not -exact [dict get $::record nets] [$net getName]]
          odb::dbNet_destroy $net
        }
      }
    }

    # Apply the change file
    set ::block $block
    set ::db $db
    source $::env(ECO1_CHANGES)

    # Report nets that the change leaves without loads
    foreach name [dict get $::record nets] {
      set net [$block findNet $name]
      if {[net_driver $net] ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        puts "eco1 edit: warning, $name is left without loads"
      }
    }

    # Check the inputs of new cells
    foreach name [dict get $::record cells] {
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
          utl::error FLW 123 "Input $name/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }

    # Trace the scan chains
    proc next_scan_flop {net seen} {
      set queue [list $net]
      set visited [dict create]
      while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $visited $net]} {
          continue
        }
        dict set visited $net 1
        foreach iterm [$net getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $seen [$iterm getInst]]} {
            return [$iterm getInst]
          }
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
              lappend queue $output
            }
          }
        }
      }
      return "NULL"
    }

    proc trace_chains {block} {
      set chains {}
      set index 0
      while {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
        set flops {}
        set seen [dict create]
        set net [$scan_in getNet]
        while {$net ne "NULL" && [set flop [next_scan_flop $net $seen]] ne "NULL"} {
          dict set seen $flop 1
          lappend flops $flop
          set net [[$flop findITerm QN] getNet]
        }

        # Check the chain's end
        set net [[$block findBTerm "scan_out\[$index\]"] getNet]
        set last "NULL"
        for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
          set driver [net_driver $net]
          if {$driver eq "NULL"} {
            break
          }
          if {![is_repeater [$driver getInst]]} {
            set last [$driver getInst]
            break
          }
          set net [[[$driver getInst] findITerm A] getNet]
        }
        if {![llength $flops] || $last ne [lindex $flops end]} {
          utl::error FLW 124 "Scan chain $index does not reach scan_out\[$index\] from its last flop"
        }
        lappend chains $flops
        incr index
      }
      return $chains
    }

    # Load that moves behind a new flop: the next scan input, or the
    # repeater towards scan_out, taken back through repeaters that serve only
    # the chain, so that hold buffers keep their link
    proc chain_entry {block chain position index} {
      if {$position < [llength $chain] - 1} {
        set iterm [[lindex $chain [expr {$position + 1}]] findITerm SI]
      } else {
        set driver [net_driver [[$block findBTerm "scan_out\[$index\]"] getNet]]
        if {![is_repeater [$driver getInst]]} {
          utl::error FLW 128 "scan_out\[$index\] is driven by a flop without a buffer"
        }
        set iterm [[$driver getInst] findITerm A]
      }
      while {1} {
        set net [$iterm getNet]
        set driver [net_driver $net]
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] || ![is_repeater [$driver getInst]]} {
          return $iterm
        }
        set iterm [[$driver getInst] findITerm A]
      }
    }

    # Stitch each new register behind a flop of its leaf, on the shortest
    # chain of its clock
    set chains [trace_chains $block]
    set lengths_before [lmap chain $chains {llength $chain}]
    set chain_clocks [lmap chain $chains {clock_port [[lindex $chain 0] findITerm CLK]}]
    set scan_nets 0
    foreach {name sibling_name} [dict get $::record registers] {
      set inst [$block findInst $name]
      set sibling [$block findInst $sibling_name]
      set leaf [[$sibling findITerm CLK] getNet]
      set clock [clock_port [$sibling findITerm CLK]]
      if {$clock eq ""} {
        utl::error FLW 125 "Cannot trace the clock of $sibling_name to a port"
      }
      set after {}
      set shortest {}
      foreach iterm [$leaf getITerms] {
        set flop [$iterm getInst]
        if {$flop eq $inst} {
          continue
        }
        set index 0
        foreach chain $chains chain_clock $chain_clocks {
          set found [lsearch -exact $chain $flop]
          if {$found >= 0 && $chain_clock eq $clock && ($shortest eq {} || [llength $chain] < $shortest)} {
            set after [list $index $found]
            set shortest [llength $chain]
          }
          incr index
        }
      }
      if {$after eq {}} {
        utl::error FLW 126 "No flop of [$leaf getName] is on a $clock chain for $name"
      }
      lassign $after index found
      set chain [lindex $chains $index]
      set entry [chain_entry $block $chain $found $index]
      set link [$entry getNet]
      $entry disconnect
      [$inst findITerm SI] connect $link
      set output [[$inst findITerm QN] getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "eco1_scan_[incr scan_nets]"]
        [$inst findITerm QN] connect $output
      }
      $entry connect $output
      note_net $link
      note_net $output
      lset chains $index [linsert $chain [expr {$found + 1}] $inst]
      puts "eco1 edit: $name stitched into chain $index ($clock) after [[lindex $chain $found] getName]"
    }

    # Check the stitched chains
    set index 0
    foreach chain [trace_chains $block] expected $chains {
      if {$chain ne $expected} {
        utl::error FLW 127 "Scan chain $index does not trace as stitched"
      }
      puts "eco1 edit: scan chain $index, [lindex $lengths_before $index] flops before, [llength $chain] after"
      incr index
    }
    global_connect

    puts [format "eco1 edit: %d cells added (%d registers), %d removed, %d nets with changed pins" \
      [llength [dict get $::record cells]] [expr {[llength [dict get $::record registers]] / 2}] \
      [llength [dict get $::record removed]] [llength [dict get $::record nets]]]
  }

  place {
    # Find the centre of each new cell's pins: the driver of each input
    # and the loads of each output, clock and scan enable aside. A pin on
    # another new cell counts from that cell's centre in the previous pass.
    set new_cells [lmap name [dict get $record cells] {$block findInst $name}]

    # Put each new register at the centre of its clock leaf's other sinks, so
    # that its clock arrives with theirs
    set leaf_centres [dict create]
    foreach {name sibling_name} [dict get $record registers] {
      set inst [$block findInst $name]
      set x 0
      set y 0
      set count 0
      foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        set sink [$iterm getInst]
        if {![$iterm isInputSignal] || ![$sink isPlaced]} {
          continue
        }
        set box [$sink getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
      dict set leaf_centres $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }

    set centres [dict create]
    for {set pass 0} {$pass < 8} {incr pass} {
      set next $leaf_centres
      foreach inst $new_cells {
        if {[dict exists $leaf_centres $inst]} {
          continue
        }
        set points {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "SE"} {
            continue
          }
          set others {}
          if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
              if {$other ne $iterm} {
                lappend others [$other getInst]
              }
            }
            foreach bterm [$net getBTerms] {
              lappend others $bterm
            }
          } else {
            set driver [net_driver $net]
            if {$driver ne "NULL"} {
              lappend others [$driver getInst]
            }
            foreach bterm [$net getBTerms] {
              lappend others $bterm
            }
          }
          foreach other $others {
            if {[dict exists $centres $other]} {
              lappend points [dict get $centres $other]
            } elseif {[string match *dbBTerm $other] || [$other isPlaced]} {
              set box [$other getBBox]
              lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
          }
        }
        if {[llength $points]} {
          set x 0
          set y 0
          foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
          }
          dict set next $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
      }
      set centres $next
    }
    foreach inst $new_cells {
      if {![dict exists $centres $inst]} {
        utl::error FLW 130 "[$inst getName] connects to no placed pin"
      }
    }

    # Place the new cells in place of fill
    index_rows $block
    set removed 0
    foreach inst $new_cells {
      lassign [dict get $centres $inst] x y
      incr removed [place_on_fill $inst $x $y]
    }

    # Legalize them
    set moved [legalize $block $new_cells]
    if {$moved} {
      utl::error FLW 131 "Legalizing the new cells moved $moved other cells"
    }
    check_placement -verbose

    # Report the displacement
    set largest 0.0
    set worst ""
    foreach inst $new_cells {
      lassign [dict get $centres $inst] x y
      set box [$inst getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
      if {$distance > $largest} {
        set largest $distance
        set worst [$inst getName]
      }
    }
    puts [format "eco1 place: %d new cells placed, %d fill cells taken out, %d other cells moved" \
      [llength $new_cells] $removed $moved]
    puts [format "eco1 place: largest displacement %.2f um (%s)" $largest $worst]
  }

  route {
    # Route the changed nets
    lassign [route_nets $block [dict get $record nets] $::env(REPORTS_DIR)/eco1_route_drc.rpt] rerouted markers antennas
    puts "eco1 route: $rerouted nets rerouted, $markers router markers left, $antennas antenna violations"
    if {$markers || $antennas} {
      utl::error FLW 140 "Routing left $markers markers (see $::env(REPORTS_DIR)/eco1_route_drc.rpt) and $antennas antenna violations"
    }
  }

  fill {
    # Fill the gaps
    set fill_before [fill_count $block]
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    puts "eco1 fill: [expr {[fill_count $block] - $fill_before}] fill cells added"
  }

  timing {
    # Extract for both corners
    proc extract_both {spef} {
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $spef
      foreach corner {slow fast} {
        read_spef -corner $corner $spef
      }
    }
    define_process_corner -ext_model_index 0 X
    extract_both $results/eco1_timing.spef
    stage_timing eco1_timing

    # Swap LVT gates to SLVT, which have the same footprint
    proc swap_to_slvt {cells} {
      set swapped 0
      foreach inst $cells {
        if {[regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base] && [$inst findITerm CLK] eq "NULL"
            && [llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]} {
          replace_cell [$inst getName] ${base}_ASAP7_75t_SL
          incr swapped
        }
      }
      return $swapped
    }

    # Repair in rounds until the floors hold. Paths through new cells or
    # changed nets get a repair of the new logic alone, aimed 2 ps above the
    # floors to allow for routing. Start cells never move: on a setup path of
    # start cells alone, which new wires nearby slowed, or once the new
    # logic's repair stops gaining, their LVT gates become SLVT in place.
    set setup_floor $::env(ECO1_SETUP_FLOOR)
    set hold_floor $::env(ECO1_HOLD_FLOOR)
    set new_names [dict create]
    foreach name [dict get $record cells] {
      dict set new_names $name 1
    }
    set changed_nets [dict create]
    foreach name [dict get $record nets] {
      dict set changed_nets $name 1
    }
    set added 0
    set swapped 0
    set new_logic_worst {}
    set new_logic_done 0
    for {set round 1} {$round <= $::env(ECO1_REPAIR_ROUNDS)} {incr round} {
      if {[worst_slack -max -corner slow] >= $setup_floor && [worst_slack -min -corner fast] >= $hold_floor} {
        break
      }

      # Collect the cells of failing paths, with or without new logic
      set new_logic_cells [dict create]
      set new_logic_setup_cells [dict create]
      set start_setup_cells [dict create]
      set worst {}
      set failing 0
      foreach {delay corner floor} [list max slow $setup_floor min fast $hold_floor] {
        foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max $floor \
                            -group_path_count 1000 -endpoint_path_count 1] {
          incr failing
          set cells {}
          set touched 0
          foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
              continue
            }
            set inst [$iterm getInst]
            lappend cells $inst
            if {[dict exists $new_names [$inst getName]] || [dict exists $changed_nets [[$iterm getNet] getName]]} {
              set touched 1
            }
          }
          set slack [sta::time_sta_ui [$path_end slack]]
          if {$touched && ($worst eq {} || $slack < $worst)} {
            set worst $slack
          }
          foreach inst $cells {
            if {$touched} {
              dict set new_logic_cells $inst 1
            }
            if {$delay eq "max" && ![dict exists $new_names [$inst getName]]} {
              dict set [expr {$touched ? "new_logic_setup_cells" : "start_setup_cells"}] $inst 1
            }
          }
        }
      }

      # Stop the repair of the new logic once it gains under 0.5 ps
      if {$new_logic_worst ne {} && $worst ne {} && $worst < $new_logic_worst + 0.5} {
        set new_logic_done 1
      }
      set new_logic_worst $worst
      puts "eco1 timing: round $round, $failing failing ends, [dict size $new_logic_cells] cells on those through\
        the new logic, [dict size $start_setup_cells] on setup paths of start cells alone"

      set cells [dict keys $start_setup_cells]
      if {$new_logic_done} {
        lappend cells {*}[dict keys $new_logic_setup_cells]
      }
      set round_swaps [swap_to_slvt $cells]
      incr swapped $round_swaps
      puts "eco1 timing: round $round, $round_swaps start cells changed to SLVT in place"
      if {![dict size $new_logic_cells] || $new_logic_done} {
        if {!$round_swaps} {
          break
        }
        stage_timing eco1_timing_$round
        continue
      }

      # Take out the fill within 2 um of those cells, since the repair sees
      # no room in filled rows; the rows are filled again below
      index_rows $block
      set fill_before [fill_count $block]
      set room [expr {2 * $dbu}]
      foreach inst [dict keys $new_logic_cells] {
        set box [$inst getBBox]
        dict for {row_y row_fills} $::fills {
          if {$row_y < [$box yMin] - $room || $row_y > [$box yMax] + $room} {
            continue
          }
          set kept {}
          foreach fill $row_fills {
            lassign $fill fill_start fill_end fill_inst
            if {$fill_end > [$box xMin] - $room && $fill_start < [$box xMax] + $room} {
              odb::dbInst_destroy $fill_inst
            } else {
              lappend kept $fill
            }
          }
          dict set ::fills $row_y $kept
        }
      }
      set opened [expr {$fill_before - [fill_count $block]}]

      # Hold the start cells, the fill among them, and the unchanged nets.
      # They are fixed in place too, because the repair's legalization shifts
      # cells that are merely placed.
      set start_cells [dict create]
      set new_masters [dict create]
      set new_nets [dict create]
      set held {}
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $new_names $name]} {
          dict set new_masters $name [[$inst getMaster] getName]
          dict set new_nets $name [lmap iterm [$inst getITerms] {
            expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
          }]
          continue
        }
        dict set start_cells $name [list [$inst getLocation] [[$inst getMaster] getName]]
        lappend held $inst [$inst isDoNotTouch] [$inst getPlacementStatus]
        $inst setDoNotTouch 1
        if {[$inst isPlaced] && ![$inst isFixed]} {
          $inst setPlacementStatus FIRM
        }
      }
      foreach net [$block getNets] {
        if {![dict exists $changed_nets [$net getName]]} {
          lappend held $net [$net isDoNotTouch] {}
          $net setDoNotTouch 1
        }
      }

      if {[worst_slack -max -corner slow] < $setup_floor} {
        repair_timing -setup -setup_margin [expr {$setup_floor + 2}] -skip_pin_swap -skip_gate_cloning
      }
      if {[worst_slack -min -corner fast] < $hold_floor} {
        repair_timing -hold -hold_margin [expr {$hold_floor + 2}]
      }
      foreach {object flag status} $held {
        $object setDoNotTouch $flag
        if {$status ne {}} {
          $object setPlacementStatus $status
        }
      }

      # Collect the repair's cells and nets
      set cells {}
      set nets {}
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
          if {[dict get $start_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            utl::error FLW 150 "The repair moved or resized the start cell $name"
          }
          continue
        }
        if {![dict exists $new_masters $name]} {
          dict set new_names $name 1
          incr added
        } elseif {[dict get $new_masters $name] eq [[$inst getMaster] getName]} {
          continue
        }
        lappend cells $inst
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] 1
            lappend nets [$net getName]
          }
        }
      }
      dict for {name names} $new_nets {
        if {[$block findInst $name] eq "NULL"} {
          dict unset new_names $name
          foreach net_name $names {
            if {$net_name ne "" && [$block findNet $net_name] ne "NULL"} {
              lappend nets $net_name
            }
          }
        }
      }

      # Add nets whose wires a taken-back change removed
      dict for {name flag} $changed_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend nets $name
        }
      }
      puts "eco1 timing: round $round, the repair changed [llength $cells] cells and [llength [lsort -unique $nets]] nets"
      if {![llength $cells]} {
        set new_logic_done 1
      }

      # Place, route and fill
      foreach inst $cells {
        $inst setPlacementStatus NONE
      }
      index_rows $block
      foreach inst $cells {
        lassign [$inst getLocation] x y
        place_on_fill $inst [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]
      }
      set moved [legalize $block $cells]
      if {$moved} {
        utl::error FLW 151 "Legalizing the repair's cells moved $moved other cells"
      }
      set rerouted 0
      if {[llength $nets]} {
        lassign [route_nets $block [lsort -unique $nets] $::env(REPORTS_DIR)/eco1_timing_drc.rpt] rerouted markers antennas
        if {$markers || $antennas} {
          utl::error FLW 152 "Routing left $markers markers (see $::env(REPORTS_DIR)/eco1_timing_drc.rpt) and $antennas antenna violations"
        }
      }
      set fill_open [fill_count $block]
      filler_placement $::env(FILL_CELLS)
      global_connect
      check_placement -verbose
      puts "eco1 timing: round $round, $opened fill cells taken out for room, $rerouted nets rerouted,\
        [expr {[fill_count $block] - $fill_open}] fill cells put back"
      extract_both $results/eco1_timing.spef
      stage_timing eco1_timing_$round
    }

    # Check the floors
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    puts [format "eco1 timing: setup %.1f ps at SS (floor %s), hold %.1f ps at FF (floor %s)" \
      $setup $setup_floor $hold $hold_floor]
    puts "eco1 timing: $added cells added by the repair, $swapped start cells changed to SLVT"
    if {$setup < $setup_floor || $hold < $hold_floor} {
      write_db $results/eco1_timing-failed.odb
      utl::error FLW 153 "The ECO layout misses the slack floors (paths in $::env(REPORTS_DIR))"
    }
    write_sdc -no_timestamp $results/eco1_timing.sdc
  }
}

write_db $results/eco1_$stage.odb
if {$stage eq "edit"} {
  set channel [open $record_file w]
  puts $channel $::record
  close $channel
}
puts "eco1 $stage: [expr {[clock seconds] - $started}] s"
