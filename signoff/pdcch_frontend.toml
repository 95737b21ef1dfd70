# PDCCH/EPDCCH front end: sign-off configuration
include = "signoff/pdcch_frontend.limits.toml"
design = "design.json"
patience = 3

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
