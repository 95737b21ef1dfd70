# Hold slack at each endpoint, estimated and extracted, at one corner
#
# Run from the project root with HOLD_GAP_LEFS, HOLD_GAP_DEF, HOLD_GAP_SDC,
# HOLD_GAP_SPEF, HOLD_GAP_LIBS and HOLD_GAP_OUT in the environment.

foreach lef $::env(HOLD_GAP_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_GAP_DEF)
foreach lib $::env(HOLD_GAP_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_GAP_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. flow parasitics.tcl]

# Collect the endpoints by kind
set block [ord::get_db_block]
set endpoints {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        lappend endpoints [list "sram [lindex [split [$inst getName] .] 0]" [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  } elseif {[string match SDFH* $master_name] || [string match DFF* $master_name]} {
    foreach pin {D SI} kind {data scan} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend endpoints [list $kind [$inst getName]/$pin]
      }
    }
  }
}
puts "hold gap: [llength $endpoints] endpoints"

# Input ports: worst hold path from each
proc port_slacks {} {
  set result {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in {scan_en test_mode}} {
      continue
    }
    set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
    if {[llength $paths]} {
      lappend result $name [get_property [lindex $paths 0] slack]
    }
  }
  return $result
}

proc endpoint_slacks {endpoints} {
  set result {}
  foreach endpoint $endpoints {
    set slack [get_property [get_pins [lindex $endpoint 1]] slack_min]
    lappend result $slack
  }
  return $result
}

# Estimate from placement, as the repair at the tree step sees it
estimate_parasitics -placement
set estimated [endpoint_slacks $endpoints]
set estimated_ports [port_slacks]

# Extracted parasitics
read_spef $::env(HOLD_GAP_SPEF)
set extracted [endpoint_slacks $endpoints]
set extracted_ports [port_slacks]

set out [open $::env(HOLD_GAP_OUT) w]
puts $out "kind\tpin\testimated_ps\textracted_ps"
foreach endpoint $endpoints estimate $estimated extract $extracted {
  puts $out "[lindex $endpoint 0]\t[lindex $endpoint 1]\t$estimate\t$extract"
}
foreach {port estimate} $estimated_ports {port2 extract} $extracted_ports {
  puts $out "port\t$port\t$estimate\t$extract"
}
close $out
puts "hold gap: written $::env(HOLD_GAP_OUT)"
