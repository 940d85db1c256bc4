kind = "block"
kit = "asap7"
cells = 50000

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.005, 0.020]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.356
uncertainty_ns = [0.005, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.020]

[[timing.port]]
name = "atom_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "force_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "mcast_*"
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "axi_clk_en"
modes = ["func"]
input_ns = [0.0, 0.300]

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 1.8

[[goal]]
figure = "atom_cycles_at_16_columns"
value = "bench_cycles_per_atom * min(bench_lane_columns, 16) / 16"
max = 200

# Tile outline: about 1.4:1, wider east-west, from the partitions' outlines
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.35
max = 1.45

[[goal]]
figure = "die_area_um2"
max = 246000
