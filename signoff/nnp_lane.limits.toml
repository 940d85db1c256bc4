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

# Outline at the starting utilization of 62%, from the netlist at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 29500
max = 31000
