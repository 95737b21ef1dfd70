# Clocks, ports and crossings of pdcch_frontend

# Clocks, with periods and the scan settings from the mode file
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Scan enable, fixed by the mode
if {$scan_enable_value ne "free"} {
  # Hold scan_en at the mode's value: 0 in functional mode, 1 in shift
  set_case_analysis $scan_enable_value [get_ports scan_en]
}

# Port drivers and loads: a BUFx4 repeater of the neighbouring block on
# every input, the clocks included, and 10 fF on every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fabric_reference [at_mean_arrival fabric_clk]

# West edge: tones from the FFT
set_input_delay {*}$core_reference -max 400 [get_ports tone_*]
set_input_delay {*}$core_reference -min 0 [get_ports tone_*]

# West edge: serving channel estimates
set_input_delay {*}$core_reference -max 445 [get_ports serving_*]
set_input_delay {*}$core_reference -min 0 [get_ports serving_*]

# East edge: soft values to the Viterbi decoder and its ready
set soft_outputs [get_ports {soft_valid soft_data* soft_first soft_last soft_tag*}]
set_input_delay {*}$core_reference -max 578 [get_ports soft_ready]
set_input_delay {*}$core_reference -min 0 [get_ports soft_ready]
set_output_delay {*}$core_reference -max 578 $soft_outputs
set_output_delay {*}$core_reference -min 0 $soft_outputs

# North edge: AHB-Lite on the fabric clock
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_reference -max 1000 $ahb_inputs
set_input_delay {*}$fabric_reference -min 0 $ahb_inputs
set_output_delay {*}$fabric_reference -max 1000 $ahb_outputs
set_output_delay {*}$fabric_reference -min 0 $ahb_outputs

# Scan chains 0 to 6 on the core clock, chain 7 on the fabric clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max $scan_port_delay $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max $scan_port_delay $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$fabric_reference -max $scan_port_delay [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_reference -max $scan_port_delay [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_reference -min 0 [get_ports {scan_out[7]}]

# Reset ports
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_reference 0 [get_ports fabric_rst_n]

# The reset ports are asynchronous and enter two-flop synchronizers. The
# bound allows a buffered route from the middle of the north edge to the far
# corner of the core.
set_max_delay 600 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]

# No hold check on the resets, because the synchronizers take any arrival
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Crossings between core_clk and fabric_clk
#
# The clocks are asynchronous. Every path between them is either a request
# or acknowledge into a two-flop synchronizer or a bus that is held stable
# until the synchronized handshake returns. Each direction is bounded to one
# core period, so that a bus settles before the synchronized request can
# capture it, and has no hold check, which means nothing between unrelated
# clocks.

# Bound the fabric to core crossings to one core period
set_max_delay 889 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# No hold check from fabric to core, the clocks being unrelated
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Bound the core to fabric crossings to one core period
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# No hold check from core to fabric, the clocks being unrelated
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
