# PDCCH/EPDCCH front end: sign-off configuration
include = "signoff/pdcch_frontend.limits.toml"
design = "design.json"
# Release 1.1's final netlist needs about 31 minutes in the rtl check's proof
# alone on this machine; at patience 3 that step ran out of time and the check
# fell back to a reading in which no register behind [[retimed]] moved
patience = 10

# Workload power at TT, 10% below the 79.1 mW of release 1.0
[[goal]]
figure = "power_mw"
max = 71.2

# Slack floors that the power recovery keeps, worst over both modes
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# The final layout and the netlist it was made from, copied by 'make final'
[files]
synth = "build/flow/final/pdcch_frontend_synth.v"
def = "build/flow/final/pdcch_frontend.def"
gds = "build/flow/final/pdcch_frontend.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdcch_frontend_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdcch_frontend_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Reset ports are asynchronous and enter two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "reset ports are asynchronous and enter two-flop synchronizers"

# Handshake requests and acknowledges, and the core's reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.commit_request", "u_register_file.record_request", "u_register_file.status_acknowledge", "u_config_shadow.commit_acknowledge", "u_config_shadow.record_acknowledge", "u_config_shadow.status_request", "u_config_shadow.core_active"]
reason = "four-phase handshake levels and the core's out-of-reset level, each through a two-flop synchronizer"

# Held buses, sampled only after their synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_register_file.commit_config"]
to = ["u_config_shadow.staging"]
reason = "the committed configuration is held from before the request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.record_bus"]
to = ["u_config_shadow.subframe_record"]
reason = "the subframe record is held from before the request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_config_shadow.status_bus"]
reason = "the status bus is held while its request is high and is captured only on the synchronized request"

# AHB-Lite inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are taken as single transfers, protection is ignored, and only htrans[1] tells an active transfer"

# Hand-off views, built by make views and copied by make views-update
[[rebuilt]]
committed = "views/pdcch_frontend.lef"
built = "build/views/pdcch_frontend.lef"

[[rebuilt]]
committed = "views/pdcch_frontend_pins.tsv"
built = "build/views/pdcch_frontend_pins.tsv"

[[rebuilt]]
committed = "views/pdcch_frontend.sdc"
built = "build/views/pdcch_frontend.sdc"

[[rebuilt]]
committed = "views/pdcch_frontend_ss.lib"
built = "build/views/pdcch_frontend_ss.lib"

[[rebuilt]]
committed = "views/pdcch_frontend_tt.lib"
built = "build/views/pdcch_frontend_tt.lib"

[[rebuilt]]
committed = "views/pdcch_frontend_ff.lib"
built = "build/views/pdcch_frontend_ff.lib"

# Port drivers and loads for every interface
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Shift mode: scan ports only toggle at 200 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.578]

# Filter saturation that no input reaches
[[coverage.exclude]]
module = "joint_estimator"
text = ["if (sum > 16'sd8191) begin", "end else if (sum < -16'sd8192) begin", "if (sum > 10'sd127) begin", "end else if (sum < -10'sd128) begin"]
reason = "the filter adds (new - old + half) >> shift to the old field, which lands between old and new, and both are already within 14 (8) bits"

# Planted faults, one for each own sign-off script and one for the bench.
# Each build damages the copied layout files in place, by relative path.
[[fault]]
name = "joined_register_copies"
build = "python3 tests/faults/join_register_copies.py build/flow/final/pdcch_frontend.def"
command = "scripts/fanout_check build/flow/final/pdcch_frontend.def"
says = "FAIL  u_candidate_combiner.epdcch_copy: 1 bits above 24"
needs = ["build/flow/final/pdcch_frontend.def"]

[[fault]]
name = "slvt_first"
build = "python3 tests/faults/slvt_logic.py build/flow/final/pdcch_frontend.def"
command = "scripts/vt_check build/flow/final/pdcch_frontend.def"
says = "VT CHECK FAILED: SLVT"
needs = ["build/flow/final/pdcch_frontend.def"]

[[fault]]
name = "test_enable_tied_low"
build = "python3 tests/faults/tie_test_enable.py build/flow/final/pdcch_frontend.def"
command = "scripts/scan_check build/flow/final/pdcch_frontend.def"
says = "SCAN CHECK FAILED"
needs = ["build/flow/final/pdcch_frontend.def"]

[[fault]]
name = "port_data_without_reset"
patch = "tests/faults/port_data_without_reset.patch"
command = "scripts/x_check workload"
says = "X CHECK FAILED: 1 of 1 cases (workload)"

[[fault]]
name = "die_rounded_up"
build = "python3 tests/faults/round_die.py build/flow/orfs/results/asap7/pdcch_frontend/base/2_floorplan.def"
command = "scripts/outline_check --def build/flow/orfs/results/asap7/pdcch_frontend/base/2_floorplan.def --netlist build/flow/orfs/results/asap7/pdcch_frontend/base/1_2_yosys.v"
says = "FAIL  die"
needs = ["build/flow/orfs/results/asap7/pdcch_frontend/base/2_floorplan.def", "build/flow/orfs/results/asap7/pdcch_frontend/base/1_2_yosys.v"]

[[fault]]
name = "port_register_on_clock_root"
build = "python3 tests/faults/register_on_clock_root.py build/flow/final/pdcch_frontend.def"
command = "python3 scripts/clock_report.py --def build/flow/final/pdcch_frontend.def --spef build/flow/final/pdcch_frontend.spef --out build/faults/clock_report"
says = "FAIL core_clk SS: port register u_candidate_combiner.u_soft_output_buffer.out_valid"
needs = ["build/flow/final/pdcch_frontend.def", "build/flow/final/pdcch_frontend.spef"]

[[fault]]
name = "combiner_length_space"
patch = "tests/faults/combiner_length_space.patch"
fails = "bench"

[[fault]]
name = "scan_holds_bypassed"
build = "python3 tests/faults/bypass_scan_holds.py build/flow/final/pdcch_frontend.def"
command = "scripts/hold_classes build/flow/final/pdcch_frontend.def"
says = "hold buffers not classified"
needs = ["build/flow/final/pdcch_frontend.def"]

# A tone RAM access that the write queue does not flag a cycle ahead, which
# no bench run reaches and the SRAM clock gate proof finds
[[fault]]
name = "queue_flag_takes_wrong_slot"
patch = "tests/faults/queue_flag_takes_wrong_slot.patch"
command = "scripts/sram_gate_proof queue"
says = "SRAM GATE PROOF FAILED: 1 of 1 units (queue)"

# The fast timing model written with the slow corner's figures, as a model
# writer session that holds both corners does
[[fault]]
name = "fast_model_from_slow_corner"
build = "python3 tests/faults/mix_model_corners.py build/views/pdcch_frontend_ss.lib build/views/pdcch_frontend_ff.lib"
command = "make --no-print-directory view-check"
says = "port figures differ from the flat layout"
needs = ["build/flow/orfs/results/asap7/pdcch_frontend/base/6_final.odb", "build/views/pdcch_frontend.def", "build/views/pdcch_frontend.gds", "build/views/pdcch_frontend.v", "build/views/pdcch_frontend.lef", "build/views/pdcch_frontend_ss.lib", "build/views/pdcch_frontend_tt.lib", "build/views/pdcch_frontend_ff.lib", "build/views/pdcch_frontend_ss.spef", "build/views/pdcch_frontend_tt.spef", "build/views/pdcch_frontend_ff.spef"]

# Registers of unpacked arrays of vectors that the rtl check cannot pair by
# name: its RTL reader (signoff 1.6d) names each bit by one flat index
# (group_sum[23]) where the netlist keeps the word and the bit
# (group_sum[0][23]). The equivalence checker proves the part's whole final
# netlist equal to its RTL in the own checks that make signoff runs after
# this configuration, and a difference or an undecided proof fails them.
[[retimed]]
registers = ["g_lane*.u_equalizer_lane.group_sum*", "g_lane*.u_equalizer_lane.combined*", "g_lane*.u_equalizer_lane.shift_copy*", "g_lane*.u_equalizer_lane.signed_mantissa*", "g_lane*.u_equalizer_lane.normalized*", "g_lane*.u_equalizer_lane.bound_copy*", "u_serving_writer.divisor_copy*"]
reason = "the rtl check's reader names the bits of these unpacked arrays by a flat index, the netlist by word and bit, so they cannot be paired by name; the equivalence checker proves each final netlist equal to the RTL"
