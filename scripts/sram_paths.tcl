# Worst write and read paths of each SRAM at one corner
#
# Run from the project root with SRAM_PATHS_LEFS, _DEF, _SDC, _SPEF, _LIBS
# and _OUT in the environment. Writes one line per macro: setup and hold
# slack of the paths into its inputs (write) and out of its outputs (read),
# and its clock arrival.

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

set out [open $::env(SRAM_PATHS_OUT) w]
puts $out "macro\twrite_setup\twrite_hold\tread_setup\tread_hold\tclock_arrival"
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
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  puts $out "$name\t$write_setup\t$write_hold\t$read_setup\t$read_hold\t$arrival"
  puts "sram paths: $name write $write_setup / $write_hold read $read_setup / $read_hold"
}
close $out
