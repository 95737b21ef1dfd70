# SRAM clock pins off the tree

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers around them, and would balance their clock gates
# with the register tree. Take each macro's clock pin, the clock pin of the
# gate in front of it and the clock pin of the gate's enable register off the
# clock net here; clock_finish.tcl builds each macro a branch of its own from
# the register tree once that is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set pin [$inst findITerm clk]
  set gated_net [$pin getNet]
  if {$gated_net eq "NULL"} {
    utl::error FLW 70 "$name has no clock"
  }

  # The gate that drives the macro clock, and the register behind its
  # enable, through the inverter that a flop with only QN needs
  set gate "NULL"
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 76 "The clock of $name does not come from a clock gate"
  }
  set enable_net [[$gate findITerm ENA] getNet]
  set between {}
  set register "NULL"
  while {$register eq "NULL"} {
    set driver "NULL"
    foreach iterm [$enable_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [llength $between] > 4} {
      utl::error FLW 77 "The enable of [$gate getName] does not come from a register"
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      set register $driver
    } elseif {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      lappend between [$driver getName]
      set enable_net [[$driver findITerm A] getNet]
    } else {
      utl::error FLW 77 "The enable of [$gate getName] does not come from a register"
    }
  }
  set net [[$gate findITerm CLK] getNet]
  if {$net ne [[$register findITerm CLK] getNet]} {
    utl::error FLW 78 "[$gate getName] and [$register getName] are not on one clock net"
  }

  lappend ::sram_clock_pins $name [$net getName] [$gate getName] [$register getName] $between
  $pin disconnect
  [$gate findITerm CLK] disconnect
  [$register findITerm CLK] disconnect
}
puts "Clock tree: [expr {[llength $::sram_clock_pins] / 5}] SRAM clock pins, their gates and enable registers taken off the clock nets"
