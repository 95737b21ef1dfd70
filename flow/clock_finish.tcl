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

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
set sdc_folder [file dirname [file dirname $::env(LAYOUT_SDC_FILE)]]
set here [pwd]
cd $sdc_folder
read_sdc $::env(LAYOUT_SDC_FILE)
cd $here
set_propagated_clock [all_clocks]

# SRAM clock arrival
#
# Each SRAM clock pin gets a buffer of its own (BUFx12f for the 25 fF pin),
# fed from the net of the ungated register tree that brings the pin closest
# to the macro's planned arrival, the register mean at SS less the lead in
# sram_clock.tcl, with a short wire. An early SRAM clock gives its inputs the
# 50 ps of hold that the macro asks for without hold buffers, and its read
# paths more time. The lead is bounded by the write paths' setup room; see
# the clocking section of the specification.
source [file join [file dirname [info script]] sram_clock.tcl]
estimate_parasitics -placement

set core_net [[$block findBTerm core_clk] getNet]
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set up "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        if {[$driver findITerm $pin] ne "NULL"} {
          set up [[$driver findITerm $pin] getNet]
        }
      }
    }
    set net $up
  }
  if {$net eq $core_net} {
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
  }
}
set register_mean [expr {$total / $count}]
puts [format "Clock tree: core_clk register mean arrival %.1f ps over %d registers" $register_mean $count]

# Arrival at a clock net, taken at its driver's output
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return ""
}

# Nets of the ungated core_clk tree, with their driver's place and arrival
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [clock_source_net $net] ne $core_net || [llength [$net getBTerms]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      set arrival [net_arrival $net]
      if {$arrival ne ""} {
        lappend tree_nets [list $net $x $y $arrival]
      }
    }
  }
}
puts "Clock tree: [llength $tree_nets] nets of the ungated core_clk tree to tap"

# Pick the tap whose arrival, plus the buffer and the wire from the tap's
# driver to the macro, comes nearest the plan. Each um of that wire costs
# 0.1 ps of arrival and, since the stub loads the tap, 0.2 ps of penalty.
proc choose_tap {tree_nets pin_x pin_y target buffer_ps dbu} {
  set best {}
  set best_cost 0
  foreach entry $tree_nets {
    lassign $entry net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set expected [expr {$arrival + $buffer_ps + 0.1 * $distance}]
    set cost [expr {abs($expected - $target) + 0.2 * $distance}]
    if {![llength $best] || $cost < $best_cost} {
      set best [list $net $distance $expected]
      set best_cost $cost
    }
  }
  return $best
}

set db [ord::get_db]
set sram_buffers {}
foreach {name net_name} $::sram_clock_pins {
  set macro [$block findInst $name]
  set wrapper [string range $name 0 [expr {[string first . $name] - 1}]]
  if {![dict exists $::sram_clock_lead_ps $wrapper]} {
    utl::error FLW 75 "No planned clock lead for $wrapper in sram_clock.tcl"
  }
  if {[$block findNet $net_name] ne $core_net} {
    utl::error FLW 71 "$name is not clocked by core_clk"
  }
  set target [expr {$register_mean - [dict get $::sram_clock_lead_ps $wrapper]}]
  set box [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [choose_tap $tree_nets $pin_x $pin_y $target $::sram_clock_buffer_ps $dbu] tap distance expected

  # Place the buffer just outside the macro, beside its clock pin
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] "clkbuf_sram_$wrapper"]
  set net [odb::dbNet_create $block "clknet_sram_$wrapper"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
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
  lappend sram_buffers $name $wrapper $target [$tap getName] $distance
}
global_connect

# Legalize the new buffers
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Report each macro's arrival against its plan
estimate_parasitics -placement
foreach {name wrapper target tap distance} $sram_buffers {
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  puts [format "Clock tree: %-18s planned %6.1f ps, estimated %6.1f ps (%+.1f from the register mean), tap %s at %.0f um" \
    $wrapper $target $arrival [expr {$arrival - $register_mean}] $tap $distance]
}

# Hand the tree with the SRAMs on it back to the tree builder, so that the
# timing repair may still adjust it (options from the tool settings)
if {[info exists ::env(CTS_KEEP_ARGS)] && $::env(CTS_KEEP_ARGS) ne ""} {
  clock_tree_synthesis {*}$::env(CTS_KEEP_ARGS)
}

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_order.tcl]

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
