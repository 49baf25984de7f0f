include = "signoff/orford_txg.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/orford_txg.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/orford_txg.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/orford_txg.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/orford_txg.sdc"]

# Memories of the release; the two small shapes ship no model
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "rng_scan_in", "rng_scan_out"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after the first placement"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "rng_rst_n"]
reason = "asynchronous reset pins, each synchronized into both clock domains"
