# PDCCH/EPDCCH front end, release 1.3: sign-off of the 1.2 GHz speed grade
include = "signoff/pdcch_frontend_1g2.limits.toml"
design = "grade_1g2/design.json"
patience = 3

# The speed grade's layout and the synthesis of its copy of release 1.2's
# RTL, copied by make grade-final
[files]
synth = "build/1g2/final/pdcch_frontend_synth.v"
def = "build/1g2/final/pdcch_frontend.def"
gds = "build/1g2/final/pdcch_frontend.gds"

# The speed grade takes release 1.2's slot: its ports, pins, pin order and
# outline are those of release 1.2's final layout. Its cells are its own.
[frozen]
start = "build/eco1/final/pdcch_frontend.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade is pin-compatible with release 1.2 and is placed and routed anew"

[[mode]]
name = "func"
sdc = ["grade_1g2/pdcch_frontend_1g2_func.sdc"]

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

# AHB-Lite inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are taken as single transfers, protection is ignored, and only htrans[1] tells an active transfer"


# Hand-off views of the speed grade, built by make grade-views and copied by
# make grade-views-update
[[rebuilt]]
committed = "views/1g2/pdcch_frontend.lef"
built = "build/1g2/views/pdcch_frontend.lef"

[[rebuilt]]
committed = "views/1g2/pdcch_frontend_pins.tsv"
built = "build/1g2/views/pdcch_frontend_pins.tsv"

[[rebuilt]]
committed = "views/1g2/pdcch_frontend.sdc"
built = "build/1g2/views/pdcch_frontend.sdc"

[[rebuilt]]
committed = "views/1g2/pdcch_frontend_ss.lib"
built = "build/1g2/views/pdcch_frontend_ss.lib"

[[rebuilt]]
committed = "views/1g2/pdcch_frontend_tt.lib"
built = "build/1g2/views/pdcch_frontend_tt.lib"

[[rebuilt]]
committed = "views/1g2/pdcch_frontend_ff.lib"
built = "build/1g2/views/pdcch_frontend_ff.lib"

# Planted faults of releases 1.1 and 1.2, on the speed grade's layout, views
# and copy of the sources. Each build damages the copied layout files in
# place, by relative path; an RTL fault is patched into the project and
# reaches the speed grade's copy through make grade-sources, as an RTL
# change would.
[[fault]]
name = "joined_register_copies"
build = "python3 tests/faults/join_register_copies.py build/1g2/final/pdcch_frontend.def"
command = "scripts/fanout_check build/1g2/final/pdcch_frontend.def"
says = "FAIL  u_candidate_combiner.epdcch_copy: 1 bits above 24"
needs = ["build/1g2/final/pdcch_frontend.def"]

[[fault]]
name = "slvt_first"
build = "python3 tests/faults/slvt_logic.py build/1g2/final/pdcch_frontend.def"
command = "scripts/vt_check build/1g2/final/pdcch_frontend.def"
says = "VT CHECK FAILED: SLVT"
needs = ["build/1g2/final/pdcch_frontend.def"]

[[fault]]
name = "test_enable_tied_low"
build = "python3 tests/faults/tie_test_enable.py build/1g2/final/pdcch_frontend.def"
command = "scripts/scan_check build/1g2/final/pdcch_frontend.def --out build/own/1g2/scan"
says = "SCAN CHECK FAILED"
needs = ["build/1g2/final/pdcch_frontend.def"]

[[fault]]
name = "port_data_without_reset"
patch = "tests/faults/port_data_without_reset.patch"
build = "make --no-print-directory grade-sources"
command = "scripts/x_check --design grade_1g2/design.json --out build/own/1g2/x_check workload"
says = "X CHECK FAILED: 1 of 1 cases (workload)"

[[fault]]
name = "die_rounded_up"
build = "python3 tests/faults/round_die.py build/1g2/final/pdcch_frontend.def"
command = "scripts/outline_check --def build/1g2/final/pdcch_frontend.def --netlist build/1g2/final/pdcch_frontend_synth.v"
says = "FAIL  die"
needs = ["build/1g2/final/pdcch_frontend.def", "build/1g2/final/pdcch_frontend_synth.v"]

[[fault]]
name = "port_register_on_clock_root"
build = "python3 tests/faults/register_on_clock_root.py build/1g2/final/pdcch_frontend.def"
command = "python3 scripts/clock_report.py --def build/1g2/final/pdcch_frontend.def --spef build/1g2/final/pdcch_frontend.spef --out build/faults/1g2/clock_report --leads --skew-max 30 --windows grade_1g2/lead_windows.tsv --sdc grade_1g2/pdcch_frontend_1g2_func.sdc"
says = "FAIL core_clk SS: port register u_candidate_combiner.u_soft_output_buffer.out_valid"
needs = ["build/1g2/final/pdcch_frontend.def", "build/1g2/final/pdcch_frontend.spef"]

# A configuration shadow register clocked from the aggressor memory's branch,
# which launches a lead early and moves that lead, and the same memory's
# clock taken off its branch to the root of the tree
[[fault]]
name = "register_on_sram_branch"
build = "python3 tests/faults/register_on_sram_branch.py build/1g2/final/pdcch_frontend.def"
command = "python3 scripts/clock_report.py --def build/1g2/final/pdcch_frontend.def --spef build/1g2/final/pdcch_frontend.spef --out build/faults/1g2/clock_report --leads --skew-max 30 --windows grade_1g2/lead_windows.tsv --sdc grade_1g2/pdcch_frontend_1g2_func.sdc"
says = "FAIL core_clk SS: register skew"
needs = ["build/1g2/final/pdcch_frontend.def", "build/1g2/final/pdcch_frontend.spef"]

[[fault]]
name = "sram_clock_on_root"
build = "python3 tests/faults/register_on_clock_root.py build/1g2/final/pdcch_frontend.def --register u_aggressor_ram.u_macro --pin clk"
command = "python3 scripts/clock_report.py --def build/1g2/final/pdcch_frontend.def --spef build/1g2/final/pdcch_frontend.spef --out build/faults/1g2/clock_report --leads --skew-max 30 --windows grade_1g2/lead_windows.tsv --sdc grade_1g2/pdcch_frontend_1g2_func.sdc"
says = "FAIL core_clk SS: lead of u_aggressor_ram"
needs = ["build/1g2/final/pdcch_frontend.def", "build/1g2/final/pdcch_frontend.spef"]

[[fault]]
name = "combiner_length_space"
patch = "tests/faults/combiner_length_space.patch"
build = "make --no-print-directory grade-sources"
fails = "bench"

[[fault]]
name = "scan_holds_bypassed"
build = "python3 tests/faults/bypass_scan_holds.py build/1g2/final/pdcch_frontend.def"
command = "scripts/hold_classes build/1g2/final/pdcch_frontend.def"
says = "hold buffers not classified"
needs = ["build/1g2/final/pdcch_frontend.def"]

# A tone RAM access that the write queue does not flag a cycle ahead, which
# no bench run reaches and the SRAM clock gate proof finds
[[fault]]
name = "queue_flag_takes_wrong_slot"
patch = "tests/faults/queue_flag_takes_wrong_slot.patch"
build = "make --no-print-directory grade-sources"
command = "scripts/sram_gate_proof --design grade_1g2/design.json --out build/own/1g2/sram_gate_proof queue"
says = "SRAM GATE PROOF FAILED: 1 of 1 units (queue)"

# The fast timing model written with the slow corner's figures, as a model
# writer session that holds both corners does
[[fault]]
name = "fast_model_from_slow_corner"
build = "python3 tests/faults/mix_model_corners.py build/1g2/views/pdcch_frontend_ss.lib build/1g2/views/pdcch_frontend_ff.lib"
command = "make --no-print-directory grade-view-check"
says = "port figures differ from the flat layout"
needs = ["build/1g2/orfs/results/asap7/pdcch_frontend/base/6_final.odb", "build/1g2/views/pdcch_frontend.def", "build/1g2/views/pdcch_frontend.gds", "build/1g2/views/pdcch_frontend.v", "build/1g2/views/pdcch_frontend.lef", "build/1g2/views/pdcch_frontend_ss.lib", "build/1g2/views/pdcch_frontend_tt.lib", "build/1g2/views/pdcch_frontend_ff.lib", "build/1g2/views/pdcch_frontend_ss.spef", "build/1g2/views/pdcch_frontend_tt.spef", "build/1g2/views/pdcch_frontend_ff.spef"]

# The same write queue fault, which the patched bench's carrier_indicator run
# reaches and the SRAM wrapper's assertion catches
[[fault]]
name = "queue_flag_takes_wrong_slot_in_bench"
patch = "tests/faults/queue_flag_takes_wrong_slot.patch"
build = "make --no-print-directory grade-sources"
fails = "bench"

# The common space's first size taken from common_dci_size_1 with the enable
# clear, and the carrier offset added in the common space
[[fault]]
name = "common_size_without_enable"
patch = "tests/faults/common_size_without_enable.patch"
build = "make --no-print-directory grade-sources"
fails = "bench"

[[fault]]
name = "carrier_offset_in_common_space"
patch = "tests/faults/carrier_offset_in_common_space.patch"
build = "make --no-print-directory grade-sources"
fails = "bench"

# A final DEF of release 1.1's part that no longer equals its record, which
# make signoff must refuse before it signs anything off
[[fault]]
name = "release_def_changed"
build = "python3 tests/faults/round_die.py build/flow/final/pdcch_frontend.def"
command = "scripts/release_defs_check"
says = "RELEASE DEF CHECK FAILED: build/flow/final/pdcch_frontend.def (release 1.6 pdcch_frontend) differs"
needs = ["build/flow/final/pdcch_frontend.def", "build/eco1/final/pdcch_frontend.def", "build/1g2/final/pdcch_frontend.def", "build/compact/final/pdcch_frontend.def"]

# A pin of the speed grade moved along its edge, which release 1.2's slot
# cannot take
[[fault]]
name = "pin_moved"
build = "python3 tests/faults/move_pin.py build/1g2/final/pdcch_frontend.def"
command = "make --no-print-directory grade-pin-check GRADE_PIN_DEF=build/1g2/final/pdcch_frontend.def"
says = "PIN CHECK FAILED: 1 rows of release 1.2's table differ"
needs = ["build/1g2/final/pdcch_frontend.def", "views/eco1/pdcch_frontend_pins.tsv"]

# Registers of unpacked arrays of vectors that the rtl check cannot pair by
# name: its RTL reader (signoff 1.6d) names each bit by one flat index
# (group_sum[23]) where the netlist keeps the word and the bit
# (group_sum[0][23]). The equivalence checker proves the part's whole final
# netlist equal to its RTL in the own checks that make signoff runs after
# this configuration, and a difference or an undecided proof fails them.
[[retimed]]
registers = ["g_lane*.u_equalizer_lane.group_sum*", "g_lane*.u_equalizer_lane.combined*", "g_lane*.u_equalizer_lane.shift_copy*", "g_lane*.u_equalizer_lane.signed_mantissa*", "g_lane*.u_equalizer_lane.normalized*", "g_lane*.u_equalizer_lane.bound_copy*", "u_serving_writer.divisor_copy*"]
reason = "the rtl check's reader names the bits of these unpacked arrays by a flat index, the netlist by word and bit, so they cannot be paired by name; the equivalence checker proves each final netlist equal to the RTL"
