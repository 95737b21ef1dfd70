# PDCCH/EPDCCH front end: sign-off configuration
include = "signoff/pdcch_frontend.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/pdcch_frontend.v"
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

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "reset ports are asynchronous and enter two-flop synchronizers"
