include = "signoff/nnp_desc.limits.toml"
design = "designs/nnp_desc.json"
name = "nnp_desc_b0"

[files]
synth = "build/nnp_desc/synth.v"
def = "build/nnp_desc/12_b0.def"
gds = "build/nnp_desc/nnp_desc.b0.gds"

# B0 STEPPING
# The ECO script changes the routed A0 database. Its constraints add B0's hold uncertainty and
# transition limit to each mode's own.
[frozen]
start = "build/nnp_desc/11_repair.def"
keep = ["clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "B0 is an ECO on the A0 database: the clock tree, the partition outline and its pins stay, and the logic changes only by sizes and buffers"

[[mode]]
name = "func"
sdc = ["constraints/nnp_desc.func.sdc", "constraints/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nnp_desc.shift.sdc", "constraints/b0.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# Partition crossings: 400 ps each way from the mean clock arrival, a
# register on each side of a 12 um channel (see the floorplan notes).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

# The partition is tested where it stands, by the top's testbench, which also
# needs the models of the lanes' SRAMs.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# SCAN
# Chains are stitched by the layout flow. The RTL ties scan_out low, so equivalence is judged in
# functional mode and the chains are flushed by the project's own scan shift simulation.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
