# Worst write, read and clock gate paths of each SRAM at one corner
#
# Run from the project root with SRAM_PATHS_LEFS, _DEF, _SDC, _SPEF, _LIBS
# and _OUT in the environment. Writes one line per macro: setup and hold
# slack of the paths into its inputs (write), out of its outputs (read),
# into its clock gate's enable and into the register behind that enable,
# and the clock arrival at the macro and at its gate.

foreach lef $::env(SRAM_PATHS_LEFS) {
  read_lef $lef
}
read_def $::env(SRAM_PATHS_DEF)
foreach lib $::env(SRAM_PATHS_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SRAM_PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SRAM_PATHS_SPEF)

proc worst {paths} {
  if {![llength $paths]} {
    return "n/a"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# The driver of a net, and the gate and enable register in front of a macro
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc upstream {net pattern} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    if {[regexp $pattern [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

set out [open $::env(SRAM_PATHS_OUT) w]
puts $out "macro\twrite_setup\twrite_hold\tread_setup\tread_hold\tclock_arrival\tgate_arrival\tgate_enable_setup\tgate_enable_hold\tenable_register_setup\tenable_register_hold"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || $pin eq "clk"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $name/$pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $name/$pin
    }
  }
  set write_setup [worst [find_timing_paths -to [get_pins $inputs] -path_delay max]]
  set write_hold [worst [find_timing_paths -to [get_pins $inputs] -path_delay min]]
  set read_setup [worst [find_timing_paths -through [get_pins $outputs] -path_delay max]]
  set read_hold [worst [find_timing_paths -through [get_pins $outputs] -path_delay min]]
  set arrival [format %.1f [get_property [get_pins $name/clk] arrival_max_rise]]

  # The clock gate of the macro's branch, and the register behind its enable
  set gate [upstream [[$inst findITerm clk] getNet] {^ICG}]
  if {$gate eq "NULL"} {
    puts "sram paths: FAIL, no clock gate in front of $name"
    exit 1
  }
  set register [upstream [[$gate findITerm ENA] getNet] {^(SDF|DFF)}]
  if {$register eq "NULL"} {
    puts "sram paths: FAIL, no register behind the enable of [$gate getName]"
    exit 1
  }
  set gate_pin [get_pins [$gate getName]/ENA]
  set gate_arrival [format %.1f [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]]
  set gate_setup [worst [find_timing_paths -to $gate_pin -path_delay max]]
  set gate_hold [worst [find_timing_paths -to $gate_pin -path_delay min]]
  set register_pin [get_pins [$register getName]/D]
  set register_setup [worst [find_timing_paths -to $register_pin -path_delay max]]
  set register_hold [worst [find_timing_paths -to $register_pin -path_delay min]]
  puts $out "$name\t$write_setup\t$write_hold\t$read_setup\t$read_hold\t$arrival\t$gate_arrival\t$gate_setup\t$gate_hold\t$register_setup\t$register_hold"
  puts "sram paths: $name write $write_setup / $write_hold read $read_setup / $read_hold gate enable $gate_setup / $gate_hold enable register $register_setup / $register_hold"
}
close $out
