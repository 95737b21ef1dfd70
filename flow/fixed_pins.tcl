# Pins from a pin table
#
# Places every signal pin where the pin table named by PIN_TABLE (a committed
# hand-off view) puts it: same edge, layer, centre offset and shape, so that
# a new layout keeps the slot of the modem's floorplan. The pins are FIXED,
# so the flow's pin placer, which the place stage still runs, leaves them
# where they are. Run at the floorplan, so that its repair and the first
# global placement see the pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
set table $::env(PIN_TABLE)

set placed 0
set channel [open $table r]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string match "pin\t*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line \t] name direction edge position layer offset width depth
  if {$edge eq "core"} {
    continue
  }
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 80 "Pin $name of $table is not a port of the design"
  }
  set half [expr {$depth / 2.0}]
  switch -- $edge {
    west  { set location [list $half $offset]; set size [list $depth $width] }
    east  { set location [list [expr {$die_x - $half}] $offset]; set size [list $depth $width] }
    north { set location [list $offset [expr {$die_y - $half}]]; set size [list $width $depth] }
    south { set location [list $offset $half]; set size [list $width $depth] }
    default { utl::error FLW 81 "Pin $name has no edge in $table: $edge" }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  incr placed
}
close $channel

# Every signal port must now have its pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 82 "Port [$bterm getName] has no pin in $table"
  }
}
puts "Pins: $placed pins placed as in $table"
