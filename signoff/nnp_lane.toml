include = "signoff/nnp_lane.limits.toml"
design = "designs/nnp_lane.json"

[files]
synth = "build/nnp_lane/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/nnp_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nnp_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
