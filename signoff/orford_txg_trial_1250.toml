# The metal-only trial on the specification's outline's release 1.6 layout, judged at 1.25 GHz: the trial patch's RTL,
# its synthesis and the revision that make metal-trial routes in build/metal_trial
include = ["signoff/orford_txg_1250.limits.toml", "signoff/supply.toml"]
name = "orford_txg_trial_1250"
design = "build/metal_trial/design_1250.json"
patience = 3

# Each mode's constraints; sign-off is also run with this grade's hand-off SDC in their place
# (-D func_sdc=build/handoff/orford_txg_1250_func.sdc -D shift_sdc=build/handoff/orford_txg_1250_shift.sdc)
[vars]
func_sdc = "flow/grade_1250.sdc"
shift_sdc = "flow/grade_1250.sdc"

# The trial's own synthesis and revision
[files]
synth = "build/metal_trial/synth/orford_txg.v"
def = "build/metal_trial/pnr/6_final.def"
gds = "build/metal_trial/pnr/orford_txg.gds"

# Modes
[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["$shift_sdc"]

# Memories of the release, each with the bench's model, which also checks that its clock runs only
# in cycles that access it
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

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

# Register handshake between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_ring.u_regs.ack"]
reason = "toggle request and acknowledge of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.exec_address", "u_ring.exec_command[0]", "u_ring.exec_data"]
to = ["u_ring.u_regs.enable", "u_ring.u_regs.flush_invalidate", "u_ring.u_regs.flush_start", "u_ring.u_regs.rdata"]
reason = "held stable by the ring side while its request toggle is open; the core side acts only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regs.rdata"]
to = ["u_ring.exec_data"]
reason = "held by the core side until its acknowledge toggle has passed the ring side's synchronizer"

# Ports that the formats leave unused
[[allow]]
what = "constant_output"
names = ["dma_data[73]", "dma_data[74]", "dma_data[75]", "dma_data[76]", "dma_data[77]", "dma_data[78]", "dma_data[79]", "dma_data[80]", "dma_data[81]", "dma_data[82]", "dma_data[83]", "dma_data[84]", "dma_data[85]", "dma_data[86]", "dma_data[87]", "dma_data[88]", "dma_data[89]", "dma_data[90]", "dma_data[91]", "dma_data[92]", "dma_data[93]", "dma_data[94]", "dma_data[95]"]
reason = "the DMA request format's upper 23 bits are zero"

[[allow]]
what = "unread_input"
names = ["dsc_data[125]", "dsc_data[126]", "dsc_data[127]"]
reason = "the descriptor format's upper 3 bits must be zero and are not read"

[[allow]]
what = "unread_input"
names = ["pay_tkeep", "pay_tlast"]
reason = "each fragment's length fixes which lanes and beats carry its payload, so keep and last add nothing"

# The supply feed is written from the layout's straps by scripts/bump_sites.py
[[rebuilt]]
committed = "signoff/supply.toml"
built = "build/pnr/supply.toml"

# The design file of this grade is design.json with clk at 800 ps, written by scripts/grade_design.py,
# so that the bench and the workload behind the power figure run at this grade's period
[[rebuilt]]
committed = "design_1250.json"
built = "build/design_1250.json"

# Power of release 1.1: 10% below release 1.0's 110.75 mW at the same workload
[[goal]]
figure = "power_mw"
max = 99.7

# The revision starts from the base's final layout and may change only M1 to M4 and the vias V1 to
# V3, so every layer above is frozen with the rest of the base.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "a metal-only revision reconnects spare cells of the released layout on M1 to M4, so every placed cell, the clock tree, the power layers and every wire and via from V4 up stay as they were"
