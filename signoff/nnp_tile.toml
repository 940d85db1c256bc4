include = "signoff/nnp_tile.limits.toml"
design = "design.json"

[files]
synth = "build/nnp_tile/synth.v"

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
