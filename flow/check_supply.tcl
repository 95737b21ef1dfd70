# Stop on an unconnected supply

set block [ord::get_db_block]

# Every instance has its supply pins on VDD and VSS
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
if {$open} {
  utl::error FLW 40 "$open supply pins are unconnected"
}

# Each grid is one connected net from its pins to the rails
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "Supply: every supply pin is connected and both grids are whole"
write_def $::env(RESULTS_DIR)/2_floorplan.def
