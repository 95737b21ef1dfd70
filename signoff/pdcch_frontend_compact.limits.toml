# PDCCH/EPDCCH front end, compact derivative: limits from the specification
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the grid analysis
[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x128 = 2.5

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 200 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.075]

# west edge: tones from the FFT
[[timing.port]]
name = "tone_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# west edge: serving channel estimates
[[timing.port]]
name = "serving_*"
modes = ["func"]
input_ns = [0.0, 0.445]

# east edge: soft values to the Viterbi decoder, and its ready
[[timing.port]]
name = "soft_*"
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

# north edge: AHB-Lite on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# PDCCH phase of a full 20 MHz, three-symbol control region
[[goal]]
figure = "bench_delivery_cycles"
max = 5000

# workload power at TT, the budget of release 1.1
[[goal]]
figure = "power_mw"
max = 71.2

# outline of the derivative: the modem's slot for it is a sixth smaller than
# release 1.2's 64,373 um2 die, so it is about 3:2 at 65% starting
# utilization, in place of the 53% that the other parts keep
[[goal]]
figure = "die_area_um2"
max = 53600

# slack floors of releases 1.1 to 1.3, worst over both modes
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.008
