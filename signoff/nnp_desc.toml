include = "signoff/nnp_desc.limits.toml"
design = "designs/nnp_desc.json"

[files]
synth = "build/nnp_desc/synth.v"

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
