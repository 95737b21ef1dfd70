# Threshold voltage recovery on the routed layout

# Run after the timing ECO. SLVT logic cells whose paths keep setup slack
# above the floor become LVT, which has the same footprint and pins, so no
# wire moves and no routing is needed. Clock tree cells keep their flavor,
# since a change there moves every SRAM clock lead.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb

# Constraints without the class margins of the placement repair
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
source [file join [file dirname $::env(LAYER_PARASITICS_FILE)] stage_timing.tcl]

# Extract, and give the parasitics to both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_recover.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set setup_floor $::env(RECOVER_SETUP_FLOOR)
set hold_floor $::env(RECOVER_HOLD_FLOOR)
set guard $::env(RECOVER_GUARD)

# Worst setup slack through a cell's outputs, and through the drivers of
# its inputs, whose delay follows the cell's input capacitance
proc cell_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isInputSignal] && [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins {}
    if {[$iterm isOutputSignal]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend pins [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
        }
      }
    }
    foreach pin $pins {
      set value [get_property $pin slack_max]
      if {$value ne "" && $value < $slack} {
        set slack $value
      }
    }
  }
  return $slack
}

proc count_flavor {flavor} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_$flavor [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

stage_timing 5_recover_before
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
puts "Recovery: [count_flavor SL] SLVT cells before"

# Swap every SLVT logic cell with slack above the floor and a guard
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock || [llength [get_lib_cells -quiet */${base}_ASAP7_75t_L]] == 0} {
    continue
  }
  if {[cell_slack $inst] > $setup_floor + $guard} {
    replace_cell [$inst getName] ${base}_ASAP7_75t_L
    lappend swapped [$inst getName] $master
  }
}
puts "Recovery: [expr {[llength $swapped] / 2}] cells swapped to LVT"

# Take back swaps on paths that fell under the floor, until none is left
for {set round 1} {$round <= 20} {incr round} {
  set setup [worst_slack -max -corner slow]
  if {$setup >= min($setup_floor, $setup_before) - 0.1} {
    break
  }
  set kept {}
  set undone 0
  foreach {name master} $swapped {
    if {[cell_slack [$block findInst $name]] < $setup_floor} {
      replace_cell $name $master
      incr undone
    } else {
      lappend kept $name $master
    }
  }
  set swapped $kept
  puts [format "Recovery: round %d, setup %.1f ps, %d swaps taken back" $round $setup $undone]
  if {$undone == 0} {
    break
  }
}

# Keep the result only if both floors hold, within 0.1 ps, since a swapped
# cell's input capacitance moves hold at its driver by a few fs
stage_timing 5_recover
set setup_after [worst_slack -max -corner slow]
set hold_after [worst_slack -min -corner fast]
set setup_limit [expr {min($setup_floor, $setup_before)}]
set hold_limit [expr {min($hold_floor, $hold_before)}]
if {$setup_after < $setup_limit - 0.1 || $hold_after < $hold_limit - 0.1} {
  puts [format "Recovery: taken back, setup %.1f ps (floor %.1f), hold %.1f ps (floor %.1f)" \
    $setup_after $setup_limit $hold_after $hold_limit]
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_recover.odb
  file mtime $::env(RESULTS_DIR)/5_recover.odb [clock seconds]
} else {
  puts [format "Recovery: kept %d swaps, %d SLVT cells left, setup %.1f ps (floor %.1f), hold %.1f ps (floor %.1f)" \
    [expr {[llength $swapped] / 2}] [count_flavor SL] $setup_after $setup_limit $hold_after $hold_limit]
  write_db $::env(RESULTS_DIR)/5_recover.odb
}
