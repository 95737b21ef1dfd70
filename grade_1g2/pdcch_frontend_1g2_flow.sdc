# 1.2 GHz speed grade, layout: functional clocks with scan_en free

set core_period 833
set fabric_period 2500
set scan_port_delay 167
set scan_enable_value free

# Stop the layout on a name that matches nothing, until the end of this file
foreach query {get_ports get_pins get_cells get_clocks get_lib_cells} {
  rename $query unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [unchecked_QUERY {*}$args]
    if {![llength $found]} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}

source constraints/pdcch_frontend_common.sdc
source grade_1g2/pdcch_frontend_1g2_budgets.sdc

# Time scan_en against both clocks, so that the shift paths get hold repair
set_input_delay {*}$core_reference -max $scan_port_delay [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_reference -max $scan_port_delay -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_reference -min 0 -add_delay [get_ports scan_en]

# Hold margins by endpoint class
#
# The repair's own margin (HOLD_SLACK_MARGIN, 3 ps) covers the gap between
# the placement estimate and extraction on register and scan links. Two
# classes showed a wider gap on the routed layout, so they get more here, in
# the layout only: 9 ps more at the SRAM inputs, whose clock pins carry the
# extra uncertainty, and 13 ps more on the data inputs, by a negative minimum
# input delay. See the derivation in the constraints document.
# The routed layout's repair and the final report read these constraints
# with hold_class_margins at 0, since they work on extracted wires.
if {![info exists ::hold_class_margins] || $::hold_class_margins} {
  set_clock_uncertainty -hold 17 [get_pins u_*.u_macro/clk]
  set_input_delay {*}$core_reference -min -13 [get_ports {tone_* serving_* soft_ready}]
  set_input_delay {*}$fabric_reference -min -13 $ahb_inputs
} else {
  unset_clock_uncertainty -hold [get_pins u_*.u_macro/clk]
}

# Write paths of the aggressor and statistics memories (DR-25)
#
# These two memories have the least write room, the setup slack of their
# write paths with the macro clock at the register mean: 103.7 and 107.3 ps
# at the speed grade's first placement (run 1g2-3). Their clocks will lead the
# registers by 45 and 50 ps (grade_1g2/sram_clock.tcl), sign-off wants 20 ps
# of setup on top, and routing took up to 49 ps of the room that placement
# showed (release 1.1's aggressor memory). Before the tree is built, the
# clocks are ideal, so a setup uncertainty on the two clock pins of 130 ps
# more than the clock's makes the placer and its repair shorten these write
# paths, by cells, threshold voltage and placement, until each has 130 ps of
# room. Once the tree is built, the leads are real and the extra uncertainty
# is taken off. Scripts that measure the room set write_room_margins to 0.
set write_room_pins [get_pins {u_aggressor_ram.u_macro/clk u_statistics_ram.u_macro/clk}]
if {(![info exists ::clock_tree_built] || !$::clock_tree_built)
    && (![info exists ::write_room_margins] || $::write_room_margins)} {
  set_clock_uncertainty -setup [expr {27 + 130}] $write_room_pins
} else {
  unset_clock_uncertainty -setup $write_room_pins
}

# Restore the plain queries
foreach query {get_ports get_pins get_cells get_clocks get_lib_cells} {
  rename $query {}
  rename unchecked_$query $query
}
