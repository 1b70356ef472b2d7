include = "signoff/bm3d_ht.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/bm3d_ht.v"
odb = "build/flow/route/bm3d_ht.odb"
gds = "build/flow/final/bm3d_ht.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bm3d_ht_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bm3d_ht_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by location after placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, each synchronized in its own domain and used as a synchronous reset"
