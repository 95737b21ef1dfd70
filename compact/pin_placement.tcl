# Pins of release 1.2, in their order, spread along the compact edges

# Every signal pin keeps release 1.2's edge, layer, shape and order along its
# edge (release 1.2's pin table, views/eco1), so the modem's routing to the
# block keeps its order. The offsets are new. On the west and north edges
# they scale with the edge, which keeps each group of pins beside the logic
# that it serves and the clocks near the middle of the north edge. The east
# pins go to the stretch of the east edge below the north SRAM row, beside
# the combiner and its skid buffer. Pins then stand at least pin_pitch apart,
# each moved as little as it can be. The pins are FIXED, so the flow's pin
# placer leaves them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
set core_uy [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set root [file dirname [file dirname [info script]]]
set table [file join $root views eco1 pdcch_frontend_pins.tsv]
set release_lef [file join $root views eco1 pdcch_frontend.lef]
set pin_pitch 0.48
set track_pitch 0.048
set track_offset 0.012

# Release 1.2's die, from its abstract
set channel [open $release_lef r]
regexp {SIZE ([0-9.]+) BY ([0-9.]+)} [read $channel] -> release_x release_y
close $channel

# Read the pins of each edge in their order
set edges [dict create west {} east {} north {} south {}]
set channel [open $table r]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string match "pin\t*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line \t] name direction edge position layer offset width depth
  if {$edge eq "core"} {
    continue
  }
  if {![dict exists $edges $edge]} {
    utl::error FLW 80 "Pin $name has no edge in $table: $edge"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 81 "Pin $name of $table is not a port of the design"
  }
  dict lappend edges $edge [list $position $name $layer $offset $width $depth]
}
close $channel

# Spread a sorted list of offsets to the pitch with the least squared
# movement, by pooling neighbours that would come too close
proc spread {offsets pitch low high} {
  set blocks {}
  set index 0
  foreach offset $offsets {
    lappend blocks [list [expr {$offset - $index * $pitch}] 1]
    while {[llength $blocks] > 1} {
      lassign [lindex $blocks end-1] mean_a count_a
      lassign [lindex $blocks end] mean_b count_b
      if {$mean_a <= $mean_b} {
        break
      }
      set blocks [lreplace $blocks end-1 end \
        [list [expr {($mean_a * $count_a + $mean_b * $count_b) / ($count_a + $count_b)}] [expr {$count_a + $count_b}]]]
    }
    incr index
  }
  set result {}
  set index 0
  foreach block $blocks {
    lassign $block mean count
    for {set i 0} {$i < $count} {incr i} {
      lappend result [expr {$mean + $index * $pitch}]
      incr index
    }
  }

  # Push only the pins that stand past an end of the edge, so that a dense
  # group near one end leaves the others, the clocks among them, in place
  set count [llength $result]
  set previous [expr {$low - $pitch}]
  for {set i 0} {$i < $count} {incr i} {
    set previous [expr {max([lindex $result $i], $previous + $pitch)}]
    lset result $i $previous
  }
  set next [expr {$high + $pitch}]
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set next [expr {min([lindex $result $i], $next - $pitch)}]
    lset result $i $next
  }
  return $result
}

# New offsets, edge by edge
set east_low 40.0
set east_high [expr {$core_uy - 84.0 - 6.0}]
set placed 0
dict for {edge pins} $edges {
  if {![llength $pins]} {
    continue
  }
  set pins [lsort -integer -index 0 $pins]
  set length [expr {$edge in {west east} ? $die_y : $die_x}]
  set release_length [expr {$edge in {west east} ? $release_y : $release_x}]
  set offsets {}
  if {$edge eq "east"} {
    set first [lindex $pins 0 3]
    set last [lindex $pins end 3]
    foreach pin $pins {
      lappend offsets [expr {$east_low + ([lindex $pin 3] - $first) * ($east_high - $east_low) / max(1e-3, $last - $first)}]
    }
  } else {
    foreach pin $pins {
      lappend offsets [expr {[lindex $pin 3] * $length / $release_length}]
    }
  }
  set offsets [spread $offsets $pin_pitch 3.0 [expr {$length - 3.0}]]

  foreach pin $pins offset $offsets {
    lassign $pin position name layer release_offset width depth
    set offset [expr {$track_offset + round(($offset - $track_offset) / $track_pitch) * $track_pitch}]
    set half [expr {$depth / 2.0}]
    switch -- $edge {
      west  { set location [list $half $offset]; set size [list $depth $width] }
      east  { set location [list [expr {$die_x - $half}] $offset]; set size [list $depth $width] }
      north { set location [list $offset [expr {$die_y - $half}]]; set size [list $width $depth] }
      south { set location [list $offset $half]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr placed
  }
}

# Every signal port must now have its pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 82 "Port [$bterm getName] has no pin in $table"
  }
}
puts "Pins: $placed pins placed in release 1.2's order along each edge, at least $pin_pitch um apart"
