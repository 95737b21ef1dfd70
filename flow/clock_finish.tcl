# SRAM clocks, port budgets on the built tree, and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] stage_timing.tcl]

# Trace a clock net up through buffers and inverters to its source net
proc clock_source_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return "NULL"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "NULL"
}

# Give each SRAM clock pin a buffer of its own, a copy of the leaf buffer of
# the ungated tree's register that lies nearest to the pin (at least BUFx12f
# for the 25 fF pin), fed from the same net as that leaf buffer. The macro is
# then clocked with the registers around it, and its large pin and wire do
# not slow a leaf of registers.
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf ne "NULL"} {
    lappend candidates [list $inst $leaf [clock_source_net $leaf]]
  }
}
set db [ord::get_db]
foreach {name net_name} $::sram_clock_pins {
  set macro [$block findInst $name]
  set source [$block findNet $net_name]
  set box [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best "NULL"
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate inst leaf root
    if {$root ne $source} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 71 "No register sits on the ungated tree of $net_name"
  }

  # The leaf buffer and the net that feeds it
  set leaf [[$best findITerm CLK] getNet]
  set leaf_buffer "NULL"
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    utl::error FLW 73 "The leaf net [$leaf getName] of $name has no clock buffer"
  }
  set feed [[$leaf_buffer findITerm A] getNet]

  # The copy sits just outside the macro, beside its clock pin
  set wrapper [string range $name 0 [expr {[string first . $name] - 1}]]
  set master [$leaf_buffer getMaster]
  if {[regexp {x([0-9]+)} [$master getName] -> drive] && $drive < 12} {
    set master [$db findMaster BUFx12f_ASAP7_75t_L]
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$wrapper"]
  set net [odb::dbNet_create $block "clknet_sram_$wrapper"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net
  set macro_box [$macro getBBox]
  set step [expr {round(1.0 * $dbu)}]
  if {$pin_x <= [$macro_box xMin] + $step} {
    set x [expr {$pin_x - 2 * $step - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {$pin_x + 2 * $step}]
  }
  $buffer setLocation $x [expr {$pin_y - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s on %s (%s), fed like %s of %s %.1f um away" $name [$buffer getName] \
    [[$buffer getMaster] getName] [$leaf_buffer getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
global_connect

# Legalize the new buffers
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
set sdc_folder [file dirname [file dirname $::env(LAYOUT_SDC_FILE)]]
set here [pwd]
cd $sdc_folder
read_sdc $::env(LAYOUT_SDC_FILE)
cd $here
set_propagated_clock [all_clocks]

# Hand the tree with the SRAMs on it back to the tree builder, so that the
# timing repair may still adjust it (options from the tool settings)
if {[info exists ::env(CTS_KEEP_ARGS)] && $::env(CTS_KEEP_ARGS) ne ""} {
  clock_tree_synthesis {*}$::env(CTS_KEEP_ARGS)
}

estimate_parasitics -placement
stage_timing 4_cts_tree

# Give every signal port a buffer of its own, and hold the port nets
#
# The repair at the floorplan can take a port's buffer away to shorten a
# path (it did on soft_ready, which reaches a clock gate's enable). A port
# whose net has another load or driver gets a buffer beside its pin, and each
# port net is then held, so the repairs below cannot take the buffer again.
set port_buffers 0
set held_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set port [$bterm getName]
  if {$port in {core_clk fabric_clk}} {
    continue
  }
  set iterms [$net getITerms]
  set buffered 0
  if {[llength $iterms] == 1} {
    set load_master [[[[lindex $iterms 0] getInst] getMaster] getName]
    set buffered [regexp {^(BUF|INV|HB)} $load_master]
  }
  if {!$buffered && [llength $iterms] > 0} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set safe [regsub -all {[^A-Za-z0-9_]} $port _]
    if {[$bterm getIoType] ne "INPUT"} {
      utl::error FLW 74 "Output port $port is driven without a buffer"
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location [list $x $y] \
      -buffer_name "port_buffer_$safe" -net_name "port_net_$safe"
    incr port_buffers
  }
  $net setDoNotTouch 1
  incr held_ports
}
puts "Clock tree: $port_buffers port buffers added, $held_ports port nets held"

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_timing 4_cts

check_timed
write_def $::env(RESULTS_DIR)/4_cts.def
