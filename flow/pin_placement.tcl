# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]

# Collect the block's ports by name pattern
proc ports_matching {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    utl::error FLW 10 "No port matches $pattern"
  }
  return $names
}

# West: tones, serving estimates and scan, next to the FFT and channel estimator
set_io_pin_constraint -region left:* \
  -pin_names [ports_matching $block {^(tone_|serving_|scan_)}]

# East: soft values and ready, towards the Viterbi decoder
set_io_pin_constraint -region right:* \
  -pin_names [ports_matching $block {^soft_}]

# North, west half: AHB-Lite above the register file, clear of the clock pins
set middle [expr {$die_ux / 2.0}]
set_io_pin_constraint -region [format "top:0-%.2f" [expr {$middle - 12.0}]] \
  -pin_names [ports_matching $block {^ahb_}]

# North, middle: clocks and resets within 20 um of the centre
set_io_pin_constraint \
  -region [format "top:%.2f-%.2f" [expr {$middle - 10.0}] [expr {$middle + 10.0}]] \
  -pin_names [ports_matching $block {^(core_clk|core_rst_n|fabric_clk|fabric_rst_n)$}]
