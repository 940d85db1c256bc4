kind = "block"
kit = "asap7"
cells = 96000

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.005, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.020]

[routing]
top_layer = "M6"

[limits]
ir_drop_pct = 0.7

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_64x64 = 1.5
