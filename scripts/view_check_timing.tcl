# Port timing of the flat layout or of its timing model at one corner

source [file join [file dirname [info script]] views_libraries.tcl]
set corner $::env(VIEW_CHECK_CORNER)
set folder $::env(VIEW_CHECK_FOLDER)
read_corner_libraries $corner

# Load the routed database with its parasitics, or the model in a wrapper
if {$::env(VIEW_CHECK_SIDE) eq "flat"} {
  read_db $::env(VIEW_CHECK_DB)
  read_spef $::env(VIEW_CHECK_SPEF)
} else {
  read_liberty $::env(VIEW_CHECK_MODEL)
  read_verilog $::env(VIEW_CHECK_WRAPPER)
  link_design pdcch_frontend_wrapper
}

# Time every port from its own clock edge, with no delay, derate or
# uncertainty, so that a slack reads as the port's own figure; the period
# is long and the clocks apart, so that only the port's own domain counts
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name fabric_clk -period $period [get_ports fabric_clk]
set_clock_groups -asynchronous -group core_clk -group fabric_clk
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
set core_inputs [get_ports {tone_* serving_* soft_ready}]
set core_outputs [get_ports {soft_valid soft_data* soft_first soft_last soft_tag*}]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay 0 -clock core_clk $core_inputs
set_input_delay 0 -clock fabric_clk $fabric_inputs
set_output_delay 0 -clock core_clk $core_outputs
set_output_delay 0 -clock fabric_clk $fabric_outputs

# Write one row per port: direction, late and early slack in ps
set out [open $folder/${corner}_$::env(VIEW_CHECK_SIDE).tsv w]
puts $out "port\tdirection\tperiod_ps\tslack_max_ps\tslack_min_ps"
foreach port [concat $core_inputs $fabric_inputs $core_outputs $fabric_outputs] {
  puts $out [format "%s\t%s\t%s\t%s\t%s" [get_full_name $port] [get_property $port direction] $period \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $out
puts "view check: $corner $::env(VIEW_CHECK_SIDE) port timing written"
