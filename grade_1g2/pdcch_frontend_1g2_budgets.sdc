# Port budgets and crossing bounds of the 1.2 GHz speed grade
#
# Read after constraints/pdcch_frontend_common.sdc, whose values for the
# 889 ps part these replace. The neighbouring blocks run on the same faster
# core clock, so each core-clock port keeps its share of the 833 ps cycle,
# rounded up to the ps. The minimum delays (0) stay as the common file sets
# them, and ahb_* keeps its 1.0 ns on the fabric clock.

# West edge: tones from the FFT, 45% of the core period (374.85 ps)
set_input_delay {*}$core_reference -max 375 [get_ports tone_*]

# West edge: serving channel estimates, 50% of the core period (416.5 ps)
set_input_delay {*}$core_reference -max 417 [get_ports serving_*]

# East edge: soft values to the Viterbi decoder and its ready, 65% of the
# core period (541.45 ps)
set_input_delay {*}$core_reference -max 542 [get_ports soft_ready]
set_output_delay {*}$core_reference -max 542 $soft_outputs

# Crossings between core_clk and fabric_clk: each direction is bounded to one
# core period, for the same reason as in the common file (a held bus settles
# before the synchronized request can capture it), now 833 ps
set_max_delay 833 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
