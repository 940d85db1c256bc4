include = "signoff/nnp_desc.limits.toml"
design = "designs/nnp_desc.json"

# At 233,000 cells the constraint audits (sdc, exceptions, constrained, clocks) ran past the
# command's 60-minute time-out, so every time-out is raised fourfold.
patience = 4

[files]
synth = "build/nnp_desc/synth.v"
def = "build/nnp_desc/11_repair.def"
gds = "build/nnp_desc/nnp_desc.gds"

[[mode]]
name = "func"
sdc = ["constraints/nnp_desc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nnp_desc.shift.sdc"]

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
