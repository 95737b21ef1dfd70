# The speed grade's clock tree step
#
# Release 1.1's step (flow/clock_finish.tcl), unchanged but for the plan of
# the SRAM clock leads, which comes from grade_1g2/sram_clock.tcl (the lead
# windows of the speed grade differ). The other scripts that the step reads
# are release 1.1's, in flow/.
set flow_folder [file join [file dirname [file dirname [info script]]] flow]

# SRAM clocks, port budgets on the built tree, and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join $flow_folder stage_timing.tcl]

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
# Each SRAM clock pin gets a branch of its own, through the macro's clock
# gate, tapped from the ungated register tree at the net that brings the pin
# closest to the macro's planned arrival: the register mean at SS less the
# lead in sram_clock.tcl. The gate's enable register sits beside the gate on
# an ordinary leaf, so it launches with the other registers, and the enable
# still has most of a cycle because the gate is clocked well ahead of them.
# An early SRAM clock gives the macro's inputs the 50 ps of hold that it asks
# for without hold buffers, and its read paths more time. The lead is bounded
# by the write paths' setup room; see the clocking section of the
# specification.
source [file join [file dirname [info script]] sram_clock.tcl]
estimate_parasitics -placement

set core_net [[$block findBTerm core_clk] getNet]
set ungated_registers {}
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
    set leaf [[$inst findITerm CLK] getNet]
    if {[clock_source_net $leaf] eq $core_net} {
      lappend ungated_registers $inst $leaf
    }
  }
}
set register_mean [expr {$total / $count}]
puts [format "Clock tree: core_clk register mean arrival %.1f ps over %d registers" $register_mean $count]

# The driver of a clock net, and the net that feeds it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc feed_net {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
    return "NULL"
  }
  return [[$driver findITerm A] getNet]
}

# Build a branch from a tap net to a macro clock pin: the macro's clock gate
# beside the tap's driver, so that the tap carries only a short stub, then
# BUFx12f repeaters at most sram_clock_spacing_um apart along the way, the
# last one beside the clock pin. Unbuffered, a wire of 150 um before the
# 25 fF pin costs some 70 ps at SS.
proc build_branch {block wrapper tap gate pin_x pin_y side trim} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  lassign $trim flavor extra
  lassign [[net_driver $tap] getLocation] start_x start_y
  set distance [expr {(abs($pin_x - $start_x) + abs($pin_y - $start_y)) / double($dbu)}]
  set stages [expr {max(1, int(ceil($distance / $::sram_clock_spacing_um))) + $extra}]
  $gate swapMaster [$db findMaster ICGx2_ASAP7_75t_$flavor]
  $gate setLocation $start_x $start_y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $tap
  set input [[$gate findITerm GCLK] getNet]
  set cells {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_$flavor] "clkbuf_sram_${wrapper}_$stage"]
    set output [odb::dbNet_create $block "clknet_sram_${wrapper}_$stage"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set fraction [expr {double($stage) / $stages}]
    set x [expr {round($start_x + $fraction * ($pin_x - $start_x))}]
    set y [expr {round($start_y + $fraction * ($pin_y - $start_y))}]
    if {$stage == $stages} {
      set x [expr {$side < 0 ? $pin_x - 2 * $dbu - [[$buffer getMaster] getWidth] : $pin_x + 2 * $dbu}]
      set y [expr {$pin_y - [[$buffer getMaster] getHeight]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend cells $buffer
    set input $output
  }
  return [list $cells $input $distance]
}

proc remove_branch {cells gate} {
  [$gate findITerm CLK] disconnect
  foreach buffer $cells {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Build a trial branch, time the macro's clock pin, and take it away
proc try_branch {block wrapper name macro tap gate pin_x pin_y side trim target} {
  lassign [build_branch $block $wrapper $tap $gate $pin_x $pin_y $side $trim] cells last_net length
  [$macro findITerm clk] connect $last_net
  estimate_parasitics -placement
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  [$macro findITerm clk] disconnect
  remove_branch $cells $gate
  return [list [expr {abs($arrival - $target)}] $tap $trim $arrival]
}

# Nets of the ungated register tree, with their driver's arrival and place,
# as taps for the SRAM branches
set tree_taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  if {[clock_source_net $net] ne $core_net} {
    continue
  }
  lassign [$driver getLocation] x y
  lappend tree_taps $net [get_property [get_pins [$driver getName]/Y] arrival_max_rise] $x $y
}
puts "Clock tree: [expr {[llength $tree_taps] / 4}] nets of the register tree can tap an SRAM branch"

# Delays of a branch at SS for the first guess of a tap: the gate with its
# first wire, and a repeater stage, as measured on the first gated layout
set gate_delay_ps 45.0
set stage_delay_ps 30.0

# For each macro, try the leaf feed of the nearest register and up to eight
# levels above it, and the four tree nets that the delays above put nearest
# the plan, and keep the branch that comes nearest the plan
set sram_buffers {}
foreach {name net_name gate_name register_name between} $::sram_clock_pins {
  set gate [$block findInst $gate_name]
  set register [$block findInst $register_name]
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
  set side [expr {$pin_x <= [[$macro getBBox] xMin] + $dbu ? -1 : 1}]

  # The nearest register on the ungated tree
  set best "NULL"
  set best_distance 0
  foreach {inst leaf} $ungated_registers {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set tap [feed_net [[$best findITerm CLK] getNet]]
  if {$tap eq "NULL"} {
    utl::error FLW 73 "The leaf of [$best getName] has no clock buffer"
  }
  set candidates {}
  for {set levels 0} {$levels < 9 && $tap ne "NULL" && ![llength [$tap getBTerms]]} {incr levels} {
    lappend candidates $tap
    set tap [feed_net $tap]
  }

  # Guess the branch delay from every tree net, and add the four best
  set guesses {}
  foreach {net arrival x y} $tree_taps {
    set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
    set stages [expr {max(1, int(ceil($distance / $::sram_clock_spacing_um)))}]
    set guess [expr {$arrival + $gate_delay_ps + $stages * $stage_delay_ps}]
    lappend guesses [list [expr {abs($guess - $target)}] $net]
  }
  foreach guess [lrange [lsort -real -index 0 $guesses] 0 3] {
    if {[lindex $guess 1] ni $candidates} {
      lappend candidates [lindex $guess 1]
    }
  }

  # Time each candidate with LVT cells, then trim the three best with SLVT
  # cells, which come earlier, or with one more repeater, which comes later
  set trials {}
  foreach tap $candidates {
    lappend trials [try_branch $block $wrapper $name $macro $tap $gate $pin_x $pin_y $side {L 0} $target]
  }
  set trials [lsort -real -index 0 $trials]
  foreach trial [lrange $trials 0 2] {
    set tap [lindex $trial 1]
    foreach trim {{SL 0} {L 1}} {
      lappend trials [try_branch $block $wrapper $name $macro $tap $gate $pin_x $pin_y $side $trim $target]
    }
  }
  lassign [lindex [lsort -real -index 0 $trials] 0] error tap trim arrival
  lassign [build_branch $block $wrapper $tap $gate $pin_x $pin_y $side $trim] cells last_net length
  [$macro findITerm clk] connect $last_net

  # Put the gate's enable register beside the gate, on the leaf of the
  # nearest register, so that it launches with the other registers
  lassign [$gate getLocation] gate_x gate_y
  set leaf "NULL"
  set best_distance 0
  foreach {inst inst_leaf} $ungated_registers {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$leaf eq "NULL" || $distance < $best_distance} {
      set leaf $inst_leaf
      set best_distance $distance
    }
  }
  foreach cell [concat [list $register_name] $between] {
    [$block findInst $cell] setLocation $gate_x $gate_y
    [$block findInst $cell] setPlacementStatus PLACED
  }
  [$register findITerm CLK] connect $leaf
  lappend sram_buffers $name $wrapper $target [$tap getName] [llength $cells] $length $trim [$leaf getName]
}
global_connect

# Legalize the new buffers
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Report each macro's arrival against its plan
estimate_parasitics -placement
foreach {name wrapper target tap stages length trim leaf} $sram_buffers {
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  puts [format "Clock tree: %-18s planned %6.1f ps, estimated %6.1f ps (%+.1f from the register mean), tap %s, %s cells, %d repeaters over %.0f um, enable register on %s" \
    $wrapper $target $arrival [expr {$arrival - $register_mean}] $tap [lindex $trim 0] $stages $length $leaf]
}

# Hand the tree with the SRAMs on it back to the tree builder, so that the
# timing repair may still adjust it (options from the tool settings)
if {[info exists ::env(CTS_KEEP_ARGS)] && $::env(CTS_KEEP_ARGS) ne ""} {
  clock_tree_synthesis {*}$::env(CTS_KEEP_ARGS)
}

# Order the scan chains by clock leaf
source [file join $flow_folder scan_order.tcl]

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
