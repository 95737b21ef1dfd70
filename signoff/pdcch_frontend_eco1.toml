# PDCCH/EPDCCH front end, release 1.2: sign-off of the carrier indicator ECO
include = "signoff/pdcch_frontend_eco1.limits.toml"
design = "eco/eco1/design.json"
patience = 3

# Release 1.1 floors: workload power at TT, 10% below the 79.1 mW of
# release 1.0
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

# The ECO's layout, and the synthesis of the patched RTL that its cones
# come from
[files]
synth = "build/eco1/synth/pdcch_frontend.v"
def = "build/eco1/final/pdcch_frontend.def"
gds = "build/eco1/final/pdcch_frontend.gds"

# The ECO starts from release 1.1's final layout, whose ports, pins, outline
# and placement it keeps
[frozen]
start = "build/flow/final/pdcch_frontend.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["FILLER_*"]
reason = "fill cells are taken out where the ECO's cells go, and the rows are filled again after routing"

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


# An added cell dropped from the ECO's changes, which the cone derivation's
# self-check must refuse
[[fault]]
name = "eco_cell_dropped"
build = "python3 tests/faults/eco_cones_drop_cell.py scripts/eco_cones.py"
command = "python3 scripts/eco_cones.py --database build/flow/orfs/results/asap7/pdcch_frontend/base/6_final.v --def build/flow/final/pdcch_frontend.def --synthesis build/eco1/synth/pdcch_frontend.v --out build/faults/eco_cones"
says = "ECO CONES FAILED: edited database"
needs = ["build/flow/orfs/results/asap7/pdcch_frontend/base/6_final.v", "build/flow/final/pdcch_frontend.def", "build/eco1/synth/pdcch_frontend.v"]
