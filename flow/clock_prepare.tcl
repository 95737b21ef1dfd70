# SRAM clock pins off the tree

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers around them. Take their clock pins off the clock
# net here; clock_finish.tcl hangs each on the register tree after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 70 "[$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [$inst getName] [$net getName]
  $pin disconnect
}
puts "Clock tree: [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins taken off the clock nets"

