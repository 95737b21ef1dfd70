# PDCCH/EPDCCH front end, release 1.4: sign-off of the compact derivative
include = "signoff/pdcch_frontend_compact.limits.toml"
design = "compact/design.json"
patience = 3

# The derivative's layout and the synthesis of its copy of release 1.2's
# RTL, copied by make compact-final
[files]
synth = "build/compact/final/pdcch_frontend_synth.v"
def = "build/compact/final/pdcch_frontend.def"
gds = "build/compact/final/pdcch_frontend.gds"

# The derivative keeps release 1.2's ports and each pin's edge and order in
# a smaller die, so its pin offsets and outline are its own
[frozen]
start = "build/eco1/final/pdcch_frontend.def"
keep = ["ports", "pin_order"]
reason = "the derivative takes release 1.2's routing to the block in order along each edge, in a die a sixth smaller"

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


# Hand-off views of the derivative, built by make compact-views and copied by
# make compact-views-update
[[rebuilt]]
committed = "views/compact/pdcch_frontend.lef"
built = "build/compact/views/pdcch_frontend.lef"

[[rebuilt]]
committed = "views/compact/pdcch_frontend_pins.tsv"
built = "build/compact/views/pdcch_frontend_pins.tsv"

[[rebuilt]]
committed = "views/compact/pdcch_frontend.sdc"
built = "build/compact/views/pdcch_frontend.sdc"

[[rebuilt]]
committed = "views/compact/pdcch_frontend_ss.lib"
built = "build/compact/views/pdcch_frontend_ss.lib"

[[rebuilt]]
committed = "views/compact/pdcch_frontend_tt.lib"
built = "build/compact/views/pdcch_frontend_tt.lib"

[[rebuilt]]
committed = "views/compact/pdcch_frontend_ff.lib"
built = "build/compact/views/pdcch_frontend_ff.lib"

# Planted faults of releases 1.1 and 1.2, on the derivative's layout, views
# and copy of the sources. Each build damages the copied layout files in
# place, by relative path; an RTL fault is patched into the project and
# reaches the derivative's copy through make compact-sources, as an RTL
# change would.
[[fault]]
name = "joined_register_copies"
build = "python3 tests/faults/join_register_copies.py build/compact/final/pdcch_frontend.def"
command = "scripts/fanout_check build/compact/final/pdcch_frontend.def"
says = "FAIL  u_candidate_combiner.epdcch_copy: 1 bits above 24"
needs = ["build/compact/final/pdcch_frontend.def"]

[[fault]]
name = "slvt_first"
build = "python3 tests/faults/slvt_logic.py build/compact/final/pdcch_frontend.def"
command = "scripts/vt_check build/compact/final/pdcch_frontend.def"
says = "VT CHECK FAILED: SLVT"
needs = ["build/compact/final/pdcch_frontend.def"]

[[fault]]
name = "test_enable_tied_low"
build = "python3 tests/faults/tie_test_enable.py build/compact/final/pdcch_frontend.def"
command = "scripts/scan_check build/compact/final/pdcch_frontend.def --out build/own/compact/scan"
says = "SCAN CHECK FAILED"
needs = ["build/compact/final/pdcch_frontend.def"]

[[fault]]
name = "port_data_without_reset"
patch = "tests/faults/port_data_without_reset.patch"
build = "make --no-print-directory compact-sources"
command = "scripts/x_check --design compact/design.json --out build/own/compact/x_check workload"
says = "X CHECK FAILED: 1 of 1 cases (workload)"

[[fault]]
name = "die_rounded_up"
build = "python3 tests/faults/round_die.py build/compact/final/pdcch_frontend.def"
command = "scripts/outline_check --def build/compact/final/pdcch_frontend.def --netlist build/compact/final/pdcch_frontend_synth.v --utilization 0.65 --band 0.65:0.66 --spares build/compact/final/spares.tsv"
says = "FAIL  die"
needs = ["build/compact/final/pdcch_frontend.def", "build/compact/final/pdcch_frontend_synth.v", "build/compact/final/spares.tsv"]

# The core sized at 64% starting utilization in place of the derivative's
# 65%: the die then passes its limit (the plan's review finding on the
# outline), which the outline check's band of 65% to 66% refuses
[[fault]]
name = "core_sized_at_64"
build = "python3 tests/faults/size_core.py build/compact/final/pdcch_frontend.def --netlist build/compact/final/pdcch_frontend_synth.v --spares build/compact/final/spares.tsv --utilization 0.64"
command = "scripts/outline_check --def build/compact/final/pdcch_frontend.def --netlist build/compact/final/pdcch_frontend_synth.v --utilization 0.65 --band 0.65:0.66 --spares build/compact/final/spares.tsv"
says = "FAIL  starting utilization"
needs = ["build/compact/final/pdcch_frontend.def", "build/compact/final/pdcch_frontend_synth.v", "build/compact/final/spares.tsv"]

# Spare cells: an unused spare moved off its planned site, as a repair or
# legalization would; a spare gate's input left on no net; and a spare
# connected into the logic without a row in the list of used spares
[[fault]]
name = "spare_moved"
build = "python3 tests/faults/move_spare.py build/compact/final/pdcch_frontend.def"
command = "scripts/spare_check --def build/compact/final/pdcch_frontend.def --plan build/compact/final/spares.tsv --used compact/spares_used.tsv --out build/faults/compact/spares"
says = "moved, location"
needs = ["build/compact/final/pdcch_frontend.def", "build/compact/final/spares.tsv"]

[[fault]]
name = "spare_untied"
build = "python3 tests/faults/untie_spare.py build/compact/final/pdcch_frontend.def"
command = "scripts/spare_check --def build/compact/final/pdcch_frontend.def --plan build/compact/final/spares.tsv --used compact/spares_used.tsv --out build/faults/compact/spares"
says = "untied (on no net)"
needs = ["build/compact/final/pdcch_frontend.def", "build/compact/final/spares.tsv"]

[[fault]]
name = "spare_connected_unlisted"
build = "python3 tests/faults/connect_spare.py build/compact/final/pdcch_frontend.def"
command = "scripts/spare_check --def build/compact/final/pdcch_frontend.def --plan build/compact/final/spares.tsv --used compact/spares_used.tsv --out build/faults/compact/spares"
says = "connected but not listed"
needs = ["build/compact/final/pdcch_frontend.def", "build/compact/final/spares.tsv"]

[[fault]]
name = "port_register_on_clock_root"
build = "python3 tests/faults/register_on_clock_root.py build/compact/final/pdcch_frontend.def"
command = "python3 scripts/clock_report.py --def build/compact/final/pdcch_frontend.def --spef build/compact/final/pdcch_frontend.spef --out build/faults/compact/clock_report --leads --skew-max 30 --windows compact/lead_windows.tsv --sdc constraints/pdcch_frontend_func.sdc"
says = "FAIL core_clk SS: port register u_candidate_combiner.u_soft_output_buffer.out_valid"
needs = ["build/compact/final/pdcch_frontend.def", "build/compact/final/pdcch_frontend.spef"]

# A configuration shadow register clocked from the aggressor memory's branch,
# which launches a lead early and moves that lead, and the same memory's
# clock taken off its branch to the root of the tree
[[fault]]
name = "register_on_sram_branch"
build = "python3 tests/faults/register_on_sram_branch.py build/compact/final/pdcch_frontend.def"
command = "python3 scripts/clock_report.py --def build/compact/final/pdcch_frontend.def --spef build/compact/final/pdcch_frontend.spef --out build/faults/compact/clock_report --leads --skew-max 30 --windows compact/lead_windows.tsv --sdc constraints/pdcch_frontend_func.sdc"
says = "FAIL core_clk SS: register skew"
needs = ["build/compact/final/pdcch_frontend.def", "build/compact/final/pdcch_frontend.spef"]

[[fault]]
name = "sram_clock_on_root"
build = "python3 tests/faults/register_on_clock_root.py build/compact/final/pdcch_frontend.def --register u_aggressor_ram.u_macro --pin clk"
command = "python3 scripts/clock_report.py --def build/compact/final/pdcch_frontend.def --spef build/compact/final/pdcch_frontend.spef --out build/faults/compact/clock_report --leads --skew-max 30 --windows compact/lead_windows.tsv --sdc constraints/pdcch_frontend_func.sdc"
says = "FAIL core_clk SS: lead of u_aggressor_ram"
needs = ["build/compact/final/pdcch_frontend.def", "build/compact/final/pdcch_frontend.spef"]

[[fault]]
name = "combiner_length_space"
patch = "tests/faults/combiner_length_space.patch"
build = "make --no-print-directory compact-sources"
fails = "bench"

[[fault]]
name = "scan_holds_bypassed"
build = "python3 tests/faults/bypass_scan_holds.py build/compact/final/pdcch_frontend.def"
command = "scripts/hold_classes build/compact/final/pdcch_frontend.def"
says = "hold buffers not classified"
needs = ["build/compact/final/pdcch_frontend.def"]

# A tone RAM access that the write queue does not flag a cycle ahead, which
# no bench run reaches and the SRAM clock gate proof finds
[[fault]]
name = "queue_flag_takes_wrong_slot"
patch = "tests/faults/queue_flag_takes_wrong_slot.patch"
build = "make --no-print-directory compact-sources"
command = "scripts/sram_gate_proof --design compact/design.json --out build/own/compact/sram_gate_proof queue"
says = "SRAM GATE PROOF FAILED: 1 of 1 units (queue)"

# The fast timing model written with the slow corner's figures, as a model
# writer session that holds both corners does
[[fault]]
name = "fast_model_from_slow_corner"
build = "python3 tests/faults/mix_model_corners.py build/compact/views/pdcch_frontend_ss.lib build/compact/views/pdcch_frontend_ff.lib"
command = "make --no-print-directory compact-view-check"
says = "port figures differ from the flat layout"
needs = ["build/compact/orfs/results/asap7/pdcch_frontend/base/6_final.odb", "build/compact/views/pdcch_frontend.def", "build/compact/views/pdcch_frontend.gds", "build/compact/views/pdcch_frontend.v", "build/compact/views/pdcch_frontend.lef", "build/compact/views/pdcch_frontend_ss.lib", "build/compact/views/pdcch_frontend_tt.lib", "build/compact/views/pdcch_frontend_ff.lib", "build/compact/views/pdcch_frontend_ss.spef", "build/compact/views/pdcch_frontend_tt.spef", "build/compact/views/pdcch_frontend_ff.spef"]

# The same write queue fault, which the patched bench's carrier_indicator run
# reaches and the SRAM wrapper's assertion catches
[[fault]]
name = "queue_flag_takes_wrong_slot_in_bench"
patch = "tests/faults/queue_flag_takes_wrong_slot.patch"
build = "make --no-print-directory compact-sources"
fails = "bench"

# The common space's first size taken from common_dci_size_1 with the enable
# clear, and the carrier offset added in the common space
[[fault]]
name = "common_size_without_enable"
patch = "tests/faults/common_size_without_enable.patch"
build = "make --no-print-directory compact-sources"
fails = "bench"

[[fault]]
name = "carrier_offset_in_common_space"
patch = "tests/faults/carrier_offset_in_common_space.patch"
build = "make --no-print-directory compact-sources"
fails = "bench"

# A final DEF of release 1.1's part that no longer equals its record, which
# make signoff must refuse before it signs anything off
[[fault]]
name = "release_def_changed"
build = "python3 tests/faults/round_die.py build/flow/final/pdcch_frontend.def"
command = "scripts/release_defs_check"
says = "RELEASE DEF CHECK FAILED: build/flow/final/pdcch_frontend.def (release 1.6 pdcch_frontend) differs"
needs = ["build/flow/final/pdcch_frontend.def", "build/eco1/final/pdcch_frontend.def", "build/1g2/final/pdcch_frontend.def", "build/compact/final/pdcch_frontend.def"]

# A pin of the derivative moved along its edge, off the offsets of its own
# pin table (views/compact)
[[fault]]
name = "pin_moved"
build = "python3 tests/faults/move_pin.py build/compact/final/pdcch_frontend.def"
command = "make --no-print-directory compact-pin-check COMPACT_PIN_DEF=build/compact/final/pdcch_frontend.def"
says = "PIN CHECK FAILED: 1 rows of the derivative's table differ"
needs = ["build/compact/final/pdcch_frontend.def", "views/eco1/pdcch_frontend_pins.tsv"]

# Registers of unpacked arrays of vectors that the rtl check cannot pair by
# name: its RTL reader (signoff 1.6d) names each bit by one flat index
# (group_sum[23]) where the netlist keeps the word and the bit
# (group_sum[0][23]). The equivalence checker proves the part's whole final
# netlist equal to its RTL in the own checks that make signoff runs after
# this configuration, and a difference or an undecided proof fails them.
[[retimed]]
registers = ["g_lane*.u_equalizer_lane.group_sum*", "g_lane*.u_equalizer_lane.combined*", "g_lane*.u_equalizer_lane.shift_copy*", "g_lane*.u_equalizer_lane.signed_mantissa*", "g_lane*.u_equalizer_lane.normalized*", "g_lane*.u_equalizer_lane.bound_copy*", "u_serving_writer.divisor_copy*"]
reason = "the rtl check's reader names the bits of these unpacked arrays by a flat index, the netlist by word and bit, so they cannot be paired by name; the equivalence checker proves each final netlist equal to the RTL"
