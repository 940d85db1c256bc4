include = "signoff/nnp_tile.limits.toml"
design = "design.json"

[files]
synth = "build/nnp_tile/synth.v"
def = "build/nnp_tile/11_repair.def"
gds = "build/nnp_tile/nnp_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/nnp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nnp_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# Ports without a budget of the specification (scan, resets): the project's.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# HARDENED PARTITIONS
# Views written by the layout flow from each partition's routed database, one
# corner a session.
[[macro]]
name = "nnp_desc"
lef = "build/nnp_desc/nnp_desc.lef"
gds = "build/nnp_desc/nnp_desc.gds"
lib = { slow = "build/nnp_desc/nnp_desc.SS.lib", typical = "build/nnp_desc/nnp_desc.TT.lib", fast = "build/nnp_desc/nnp_desc.FF.lib" }

[[macro]]
name = "nnp_lane"
lef = "build/nnp_lane/nnp_lane.lef"
gds = "build/nnp_lane/nnp_lane.gds"
lib = { slow = "build/nnp_lane/nnp_lane.SS.lib", typical = "build/nnp_lane/nnp_lane.TT.lib", fast = "build/nnp_lane/nnp_lane.FF.lib" }

# SCAN
# Chains are stitched by the layout flow. The RTL ties scan_out low, so equivalence is judged in
# functional mode and the chains are flushed by the project's own scan shift simulation.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
