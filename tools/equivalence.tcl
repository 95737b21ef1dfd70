# Netlist of the placed database for the equivalence check
#
# laypnr -exit tools/equivalence.tcl, with EQUIVALENCE_DB (the placed .odb)
# and EQUIVALENCE_NETLIST (the Verilog to write) in the environment.

read_db $::env(EQUIVALENCE_DB)

# Leave out cells without signal pins (taps, fillers, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
puts "Equivalence netlist: left out [llength $physical] cells without signal pins: [lsort $physical]"

write_verilog -remove_cells $physical $::env(EQUIVALENCE_NETLIST)
