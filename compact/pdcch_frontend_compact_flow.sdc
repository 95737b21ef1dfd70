# Compact derivative, layout: functional clocks with scan_en free

set core_period 889
set fabric_period 2500
set scan_port_delay 178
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

# Time scan_en against both clocks, so that the shift paths get hold repair
set_input_delay {*}$core_reference -max 178 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_reference -max 178 -add_delay [get_ports scan_en]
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

# Restore the plain queries
foreach query {get_ports get_pins get_cells get_clocks get_lib_cells} {
  rename $query {}
  rename unchecked_$query $query
}
