# Clock arrival of every register and SRAM clock pin at one corner
#
# Run by clock_report.py from the project root, with the settings in the
# environment: CLOCK_REPORT_LEFS, _LIBS, _DEF, _SPEF (may be empty), _SDC
# and _OUT. Writes one line per clock pin: clock, kind, port flag, latency
# in ps, pin name.

foreach lef $::env(CLOCK_REPORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_REPORT_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_REPORT_DEF)

# The port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Registers whose data reach or leave a port through logic, clocks and the
# scan enable (held by case analysis) aside
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]}]
}

proc port_registers {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} ||
        [llength [get_clocks -quiet $name]] || $name eq "scan_en"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set visited [dict create]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        if {[dict exists $visited [$net getName]]} {
          continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$input == [$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[sequential $inst]} {
            dict set found [string map {\\ ""} [$inst getName]] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {$input != [$other isOutputSignal] || [$other getNet] eq "NULL"} {
              continue
            }
            if {[[$other getMTerm] getSigType] in {POWER GROUND}} {
              continue
            }
            lappend next [$other getNet]
          }
        }
      }
      set nets $next
    }
  }
  return $found
}
set port_registers [port_registers [ord::get_db_block]]
puts "Clock report: [dict size $port_registers] registers on port paths"

# Latency of each register's active edge, midway between early and late,
# by the same rule as the port budgets
set latencies [::clock_arrival::latencies {}]
set macros [::clock_arrival::macros]
set channel [open $::env(CLOCK_REPORT_OUT) w]
puts $channel "clock\tkind\tport\tlatency_ps\tpin"
set seen [dict create]
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set cell [get_cells -of_objects $pin]
    set kind register
    set db_inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$db_inst ne "NULL" && [[$db_inst getMaster] isBlock]} {
      set kind macro
    }
    set port [dict exists $port_registers [string map {\\ ""} [get_full_name $cell]]]
    foreach {corner seconds} $corners {
      puts $channel [format "%s\t%s\t%d\t%.2f\t%s" $clock $kind $port [expr {$seconds * 1e12}] [get_full_name $pin]]
    }
    dict set seen [get_full_name $pin] 1
  }
}

# SRAM clock pins that the register search left out
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins "[$inst getName]/clk"]
  if {[dict exists $seen [get_full_name $pin]]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    foreach {corner seconds} $corners {
      puts $channel [format "%s\tmacro\t0\t%.2f\t%s" $clock [expr {$seconds * 1e12}] [get_full_name $pin]]
    }
  }
}
close $channel
puts "Clock report: latencies in $::env(CLOCK_REPORT_OUT)"
