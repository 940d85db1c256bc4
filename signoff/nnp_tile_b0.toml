include = "signoff/nnp_tile.limits.toml"
design = "design.json"
name = "nnp_tile_b0"

[files]
synth = "build/nnp_tile/synth.v"
def = "build/nnp_tile/12_b0.def"
gds = "build/nnp_tile/nnp_tile.b0.gds"

# B0 STEPPING
# The ECO script changes the routed A0 database, and the top holds the B0 lane. Its constraints add
# B0's hold uncertainty and transition limit to each mode's own.
[frozen]
start = "build/nnp_tile/11_repair.def"
keep = ["clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "B0 is an ECO on the A0 database: the clock tree, the tile's outline and its pins stay, and the logic changes only by sizes and buffers"

[[mode]]
name = "func"
sdc = ["constraints/nnp_tile.func.sdc", "constraints/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nnp_tile.shift.sdc", "constraints/b0.sdc"]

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
# Views written by the layout flow from each partition's B0 database, one corner a session.
[[macro]]
name = "nnp_desc"
lef = "build/nnp_desc/nnp_desc.b0.lef"
gds = "build/nnp_desc/nnp_desc.b0.gds"
lib = { slow = "build/nnp_desc/nnp_desc.b0.SS.lib", typical = "build/nnp_desc/nnp_desc.b0.TT.lib", fast = "build/nnp_desc/nnp_desc.b0.FF.lib" }

[[macro]]
name = "nnp_lane"
lef = "build/nnp_lane/nnp_lane.b0.lef"
gds = "build/nnp_lane/nnp_lane.b0.gds"
lib = { slow = "build/nnp_lane/nnp_lane.b0.SS.lib", typical = "build/nnp_lane/nnp_lane.b0.TT.lib", fast = "build/nnp_lane/nnp_lane.b0.FF.lib" }

# SCAN
# Chains are stitched by the layout flow. The RTL ties scan_out low, so equivalence is judged in
# functional mode and the chains are flushed by the project's own scan shift simulation.
# Each chain runs through the top's own flops between the partitions, so a partition's scan inputs
# are driven by top flops rather than by the partition before it. In functional mode they carry no
# function, since every partition holds its scan enable low, so they are compared held.
[[inserted]]
hold = { scan_en = 0, "u_desc/scan_in*" = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, with the top's flops threaded between the partitions"

# AXI4-LITE
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word taken whole, so the byte offset within a word is not read"

# RESETS
# Both resets are asynchronous at the tile's edge and enter one synchronizer each in the top.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.meta"]
modes = ["func"]
reason = "the core reset is synchronized to clk in the top before it reaches any other register"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_reset.u_axi_sync.meta"]
modes = ["func"]
reason = "the AXI reset is synchronized to clk in the top before it reaches any other register"

# POWER
# The top is fed at the chip's bump sites on its M9 straps (see the integration notes), not over the
# whole edge.
[power]
# BUMP FEED POINTS (written by scripts/bump_sources.py from the top's DEF; do not edit)
sources.VDD = [["M9", 8.6, 10.267], ["M9", 8.6, 15.6], ["M9", 8.6, 20.933], ["M9", 51.8, 10.267], ["M9", 51.8, 15.6], ["M9", 51.8, 20.933], ["M9", 95.0, 10.267], ["M9", 95.0, 15.6], ["M9", 95.0, 20.933], ["M9", 138.2, 10.267], ["M9", 138.2, 15.6], ["M9", 138.2, 20.933], ["M9", 181.4, 10.267], ["M9", 181.4, 15.6], ["M9", 181.4, 20.933], ["M9", 224.6, 10.267], ["M9", 224.6, 15.6], ["M9", 224.6, 20.933], ["M9", 267.8, 10.267], ["M9", 267.8, 15.6], ["M9", 267.8, 20.933], ["M9", 311.0, 10.267], ["M9", 311.0, 15.6], ["M9", 311.0, 20.933], ["M9", 354.2, 10.267], ["M9", 354.2, 15.6], ["M9", 354.2, 20.933], ["M9", 397.4, 10.267], ["M9", 397.4, 15.6], ["M9", 397.4, 20.933], ["M9", 440.6, 10.267], ["M9", 440.6, 15.6], ["M9", 440.6, 20.933], ["M9", 483.8, 10.267], ["M9", 483.8, 15.6], ["M9", 483.8, 20.933], ["M9", 527.0, 10.267], ["M9", 527.0, 15.6], ["M9", 527.0, 20.933], ["M9", 570.2, 10.267], ["M9", 570.2, 15.6], ["M9", 570.2, 20.933], ["M9", 8.6, 53.467], ["M9", 8.6, 58.8], ["M9", 8.6, 64.133], ["M9", 51.8, 53.467], ["M9", 51.8, 58.8], ["M9", 51.8, 64.133], ["M9", 95.0, 53.467], ["M9", 95.0, 58.8], ["M9", 95.0, 64.133], ["M9", 138.2, 53.467], ["M9", 138.2, 58.8], ["M9", 138.2, 64.133], ["M9", 181.4, 53.467], ["M9", 181.4, 58.8], ["M9", 181.4, 64.133], ["M9", 224.6, 53.467], ["M9", 224.6, 58.8], ["M9", 224.6, 64.133], ["M9", 267.8, 53.467], ["M9", 267.8, 58.8], ["M9", 267.8, 64.133], ["M9", 311.0, 53.467], ["M9", 311.0, 58.8], ["M9", 311.0, 64.133], ["M9", 354.2, 53.467], ["M9", 354.2, 58.8], ["M9", 354.2, 64.133], ["M9", 397.4, 53.467], ["M9", 397.4, 58.8], ["M9", 397.4, 64.133], ["M9", 440.6, 53.467], ["M9", 440.6, 58.8], ["M9", 440.6, 64.133], ["M9", 483.8, 53.467], ["M9", 483.8, 58.8], ["M9", 483.8, 64.133], ["M9", 527.0, 53.467], ["M9", 527.0, 58.8], ["M9", 527.0, 64.133], ["M9", 570.2, 53.467], ["M9", 570.2, 58.8], ["M9", 570.2, 64.133], ["M9", 8.6, 96.667], ["M9", 8.6, 102.0], ["M9", 8.6, 107.333], ["M9", 51.8, 96.667], ["M9", 51.8, 102.0], ["M9", 51.8, 107.333], ["M9", 95.0, 96.667], ["M9", 95.0, 102.0], ["M9", 95.0, 107.333], ["M9", 138.2, 96.667], ["M9", 138.2, 102.0], ["M9", 138.2, 107.333], ["M9", 181.4, 96.667], ["M9", 181.4, 102.0], ["M9", 181.4, 107.333], ["M9", 224.6, 96.667], ["M9", 224.6, 102.0], ["M9", 224.6, 107.333], ["M9", 267.8, 96.667], ["M9", 267.8, 102.0], ["M9", 267.8, 107.333], ["M9", 311.0, 96.667], ["M9", 311.0, 102.0], ["M9", 311.0, 107.333], ["M9", 354.2, 96.667], ["M9", 354.2, 102.0], ["M9", 354.2, 107.333], ["M9", 397.4, 96.667], ["M9", 397.4, 102.0], ["M9", 397.4, 107.333], ["M9", 440.6, 96.667], ["M9", 440.6, 102.0], ["M9", 440.6, 107.333], ["M9", 483.8, 96.667], ["M9", 483.8, 102.0], ["M9", 483.8, 107.333], ["M9", 527.0, 96.667], ["M9", 527.0, 102.0], ["M9", 527.0, 107.333], ["M9", 570.2, 96.667], ["M9", 570.2, 102.0], ["M9", 570.2, 107.333], ["M9", 8.6, 139.867], ["M9", 8.6, 145.2], ["M9", 8.6, 150.533], ["M9", 51.8, 139.867], ["M9", 51.8, 145.2], ["M9", 51.8, 150.533], ["M9", 95.0, 139.867], ["M9", 95.0, 145.2], ["M9", 95.0, 150.533], ["M9", 138.2, 139.867], ["M9", 138.2, 145.2], ["M9", 138.2, 150.533], ["M9", 181.4, 139.867], ["M9", 181.4, 145.2], ["M9", 181.4, 150.533], ["M9", 224.6, 139.867], ["M9", 224.6, 145.2], ["M9", 224.6, 150.533], ["M9", 267.8, 139.867], ["M9", 267.8, 145.2], ["M9", 267.8, 150.533], ["M9", 311.0, 139.867], ["M9", 311.0, 145.2], ["M9", 311.0, 150.533], ["M9", 354.2, 139.867], ["M9", 354.2, 145.2], ["M9", 354.2, 150.533], ["M9", 397.4, 139.867], ["M9", 397.4, 145.2], ["M9", 397.4, 150.533], ["M9", 440.6, 139.867], ["M9", 440.6, 145.2], ["M9", 440.6, 150.533], ["M9", 483.8, 139.867], ["M9", 483.8, 145.2], ["M9", 483.8, 150.533], ["M9", 527.0, 139.867], ["M9", 527.0, 145.2], ["M9", 527.0, 150.533], ["M9", 570.2, 139.867], ["M9", 570.2, 145.2], ["M9", 570.2, 150.533], ["M9", 8.6, 183.067], ["M9", 8.6, 188.4], ["M9", 8.6, 193.733], ["M9", 51.8, 183.067], ["M9", 51.8, 188.4], ["M9", 51.8, 193.733], ["M9", 95.0, 183.067], ["M9", 95.0, 188.4], ["M9", 95.0, 193.733], ["M9", 138.2, 183.067], ["M9", 138.2, 188.4], ["M9", 138.2, 193.733], ["M9", 181.4, 183.067], ["M9", 181.4, 188.4], ["M9", 181.4, 193.733], ["M9", 224.6, 183.067], ["M9", 224.6, 188.4], ["M9", 224.6, 193.733], ["M9", 267.8, 183.067], ["M9", 267.8, 188.4], ["M9", 267.8, 193.733], ["M9", 311.0, 183.067], ["M9", 311.0, 188.4], ["M9", 311.0, 193.733], ["M9", 354.2, 183.067], ["M9", 354.2, 188.4], ["M9", 354.2, 193.733], ["M9", 397.4, 183.067], ["M9", 397.4, 188.4], ["M9", 397.4, 193.733], ["M9", 440.6, 183.067], ["M9", 440.6, 188.4], ["M9", 440.6, 193.733], ["M9", 483.8, 183.067], ["M9", 483.8, 188.4], ["M9", 483.8, 193.733], ["M9", 527.0, 183.067], ["M9", 527.0, 188.4], ["M9", 527.0, 193.733], ["M9", 570.2, 183.067], ["M9", 570.2, 188.4], ["M9", 570.2, 193.733], ["M9", 8.6, 226.267], ["M9", 8.6, 231.6], ["M9", 8.6, 236.933], ["M9", 51.8, 226.267], ["M9", 51.8, 231.6], ["M9", 51.8, 236.933], ["M9", 95.0, 226.267], ["M9", 95.0, 231.6], ["M9", 95.0, 236.933], ["M9", 138.2, 226.267], ["M9", 138.2, 231.6], ["M9", 138.2, 236.933], ["M9", 181.4, 226.267], ["M9", 181.4, 231.6], ["M9", 181.4, 236.933], ["M9", 224.6, 226.267], ["M9", 224.6, 231.6], ["M9", 224.6, 236.933], ["M9", 267.8, 226.267], ["M9", 267.8, 231.6], ["M9", 267.8, 236.933], ["M9", 311.0, 226.267], ["M9", 311.0, 231.6], ["M9", 311.0, 236.933], ["M9", 354.2, 226.267], ["M9", 354.2, 231.6], ["M9", 354.2, 236.933], ["M9", 397.4, 226.267], ["M9", 397.4, 231.6], ["M9", 397.4, 236.933], ["M9", 440.6, 226.267], ["M9", 440.6, 231.6], ["M9", 440.6, 236.933], ["M9", 483.8, 226.267], ["M9", 483.8, 231.6], ["M9", 483.8, 236.933], ["M9", 527.0, 226.267], ["M9", 527.0, 231.6], ["M9", 527.0, 236.933], ["M9", 570.2, 226.267], ["M9", 570.2, 231.6], ["M9", 570.2, 236.933], ["M9", 8.6, 269.467], ["M9", 8.6, 274.8], ["M9", 8.6, 280.133], ["M9", 51.8, 269.467], ["M9", 51.8, 274.8], ["M9", 51.8, 280.133], ["M9", 95.0, 269.467], ["M9", 95.0, 274.8], ["M9", 95.0, 280.133], ["M9", 138.2, 269.467], ["M9", 138.2, 274.8], ["M9", 138.2, 280.133], ["M9", 181.4, 269.467], ["M9", 181.4, 274.8], ["M9", 181.4, 280.133], ["M9", 224.6, 269.467], ["M9", 224.6, 274.8], ["M9", 224.6, 280.133], ["M9", 267.8, 269.467], ["M9", 267.8, 274.8], ["M9", 267.8, 280.133], ["M9", 311.0, 269.467], ["M9", 311.0, 274.8], ["M9", 311.0, 280.133], ["M9", 354.2, 269.467], ["M9", 354.2, 274.8], ["M9", 354.2, 280.133], ["M9", 397.4, 269.467], ["M9", 397.4, 274.8], ["M9", 397.4, 280.133], ["M9", 440.6, 269.467], ["M9", 440.6, 274.8], ["M9", 440.6, 280.133], ["M9", 483.8, 269.467], ["M9", 483.8, 274.8], ["M9", 483.8, 280.133], ["M9", 527.0, 269.467], ["M9", 527.0, 274.8], ["M9", 527.0, 280.133], ["M9", 570.2, 269.467], ["M9", 570.2, 274.8], ["M9", 570.2, 280.133], ["M9", 8.6, 312.667], ["M9", 8.6, 318.0], ["M9", 8.6, 323.333], ["M9", 51.8, 312.667], ["M9", 51.8, 318.0], ["M9", 51.8, 323.333], ["M9", 95.0, 312.667], ["M9", 95.0, 318.0], ["M9", 95.0, 323.333], ["M9", 138.2, 312.667], ["M9", 138.2, 318.0], ["M9", 138.2, 323.333], ["M9", 181.4, 312.667], ["M9", 181.4, 318.0], ["M9", 181.4, 323.333], ["M9", 224.6, 312.667], ["M9", 224.6, 318.0], ["M9", 224.6, 323.333], ["M9", 267.8, 312.667], ["M9", 267.8, 318.0], ["M9", 267.8, 323.333], ["M9", 311.0, 312.667], ["M9", 311.0, 318.0], ["M9", 311.0, 323.333], ["M9", 354.2, 312.667], ["M9", 354.2, 318.0], ["M9", 354.2, 323.333], ["M9", 397.4, 312.667], ["M9", 397.4, 318.0], ["M9", 397.4, 323.333], ["M9", 440.6, 312.667], ["M9", 440.6, 318.0], ["M9", 440.6, 323.333], ["M9", 483.8, 312.667], ["M9", 483.8, 318.0], ["M9", 483.8, 323.333], ["M9", 527.0, 312.667], ["M9", 527.0, 318.0], ["M9", 527.0, 323.333], ["M9", 570.2, 312.667], ["M9", 570.2, 318.0], ["M9", 570.2, 323.333], ["M9", 8.6, 355.867], ["M9", 8.6, 361.2], ["M9", 8.6, 366.533], ["M9", 51.8, 355.867], ["M9", 51.8, 361.2], ["M9", 51.8, 366.533], ["M9", 95.0, 355.867], ["M9", 95.0, 361.2], ["M9", 95.0, 366.533], ["M9", 138.2, 355.867], ["M9", 138.2, 361.2], ["M9", 138.2, 366.533], ["M9", 181.4, 355.867], ["M9", 181.4, 361.2], ["M9", 181.4, 366.533], ["M9", 224.6, 355.867], ["M9", 224.6, 361.2], ["M9", 224.6, 366.533], ["M9", 267.8, 355.867], ["M9", 267.8, 361.2], ["M9", 267.8, 366.533], ["M9", 311.0, 355.867], ["M9", 311.0, 361.2], ["M9", 311.0, 366.533], ["M9", 354.2, 355.867], ["M9", 354.2, 361.2], ["M9", 354.2, 366.533], ["M9", 397.4, 355.867], ["M9", 397.4, 361.2], ["M9", 397.4, 366.533], ["M9", 440.6, 355.867], ["M9", 440.6, 361.2], ["M9", 440.6, 366.533], ["M9", 483.8, 355.867], ["M9", 483.8, 361.2], ["M9", 483.8, 366.533], ["M9", 527.0, 355.867], ["M9", 527.0, 361.2], ["M9", 527.0, 366.533], ["M9", 570.2, 355.867], ["M9", 570.2, 361.2], ["M9", 570.2, 366.533]]
sources.VSS = [["M9", 26.6, 6.667], ["M9", 26.6, 12.0], ["M9", 26.6, 17.333], ["M9", 69.8, 6.667], ["M9", 69.8, 12.0], ["M9", 69.8, 17.333], ["M9", 113.0, 6.667], ["M9", 113.0, 12.0], ["M9", 113.0, 17.333], ["M9", 156.2, 6.667], ["M9", 156.2, 12.0], ["M9", 156.2, 17.333], ["M9", 199.4, 6.667], ["M9", 199.4, 12.0], ["M9", 199.4, 17.333], ["M9", 242.6, 6.667], ["M9", 242.6, 12.0], ["M9", 242.6, 17.333], ["M9", 285.8, 6.667], ["M9", 285.8, 12.0], ["M9", 285.8, 17.333], ["M9", 329.0, 6.667], ["M9", 329.0, 12.0], ["M9", 329.0, 17.333], ["M9", 372.2, 6.667], ["M9", 372.2, 12.0], ["M9", 372.2, 17.333], ["M9", 415.4, 6.667], ["M9", 415.4, 12.0], ["M9", 415.4, 17.333], ["M9", 458.6, 6.667], ["M9", 458.6, 12.0], ["M9", 458.6, 17.333], ["M9", 501.8, 6.667], ["M9", 501.8, 12.0], ["M9", 501.8, 17.333], ["M9", 545.0, 6.667], ["M9", 545.0, 12.0], ["M9", 545.0, 17.333], ["M9", 26.6, 49.867], ["M9", 26.6, 55.2], ["M9", 26.6, 60.533], ["M9", 69.8, 49.867], ["M9", 69.8, 55.2], ["M9", 69.8, 60.533], ["M9", 113.0, 49.867], ["M9", 113.0, 55.2], ["M9", 113.0, 60.533], ["M9", 156.2, 49.867], ["M9", 156.2, 55.2], ["M9", 156.2, 60.533], ["M9", 199.4, 49.867], ["M9", 199.4, 55.2], ["M9", 199.4, 60.533], ["M9", 242.6, 49.867], ["M9", 242.6, 55.2], ["M9", 242.6, 60.533], ["M9", 285.8, 49.867], ["M9", 285.8, 55.2], ["M9", 285.8, 60.533], ["M9", 329.0, 49.867], ["M9", 329.0, 55.2], ["M9", 329.0, 60.533], ["M9", 372.2, 49.867], ["M9", 372.2, 55.2], ["M9", 372.2, 60.533], ["M9", 415.4, 49.867], ["M9", 415.4, 55.2], ["M9", 415.4, 60.533], ["M9", 458.6, 49.867], ["M9", 458.6, 55.2], ["M9", 458.6, 60.533], ["M9", 501.8, 49.867], ["M9", 501.8, 55.2], ["M9", 501.8, 60.533], ["M9", 545.0, 49.867], ["M9", 545.0, 55.2], ["M9", 545.0, 60.533], ["M9", 26.6, 93.067], ["M9", 26.6, 98.4], ["M9", 26.6, 103.733], ["M9", 69.8, 93.067], ["M9", 69.8, 98.4], ["M9", 69.8, 103.733], ["M9", 113.0, 93.067], ["M9", 113.0, 98.4], ["M9", 113.0, 103.733], ["M9", 156.2, 93.067], ["M9", 156.2, 98.4], ["M9", 156.2, 103.733], ["M9", 199.4, 93.067], ["M9", 199.4, 98.4], ["M9", 199.4, 103.733], ["M9", 242.6, 93.067], ["M9", 242.6, 98.4], ["M9", 242.6, 103.733], ["M9", 285.8, 93.067], ["M9", 285.8, 98.4], ["M9", 285.8, 103.733], ["M9", 329.0, 93.067], ["M9", 329.0, 98.4], ["M9", 329.0, 103.733], ["M9", 372.2, 93.067], ["M9", 372.2, 98.4], ["M9", 372.2, 103.733], ["M9", 415.4, 93.067], ["M9", 415.4, 98.4], ["M9", 415.4, 103.733], ["M9", 458.6, 93.067], ["M9", 458.6, 98.4], ["M9", 458.6, 103.733], ["M9", 501.8, 93.067], ["M9", 501.8, 98.4], ["M9", 501.8, 103.733], ["M9", 545.0, 93.067], ["M9", 545.0, 98.4], ["M9", 545.0, 103.733], ["M9", 26.6, 136.267], ["M9", 26.6, 141.6], ["M9", 26.6, 146.933], ["M9", 69.8, 136.267], ["M9", 69.8, 141.6], ["M9", 69.8, 146.933], ["M9", 113.0, 136.267], ["M9", 113.0, 141.6], ["M9", 113.0, 146.933], ["M9", 156.2, 136.267], ["M9", 156.2, 141.6], ["M9", 156.2, 146.933], ["M9", 199.4, 136.267], ["M9", 199.4, 141.6], ["M9", 199.4, 146.933], ["M9", 242.6, 136.267], ["M9", 242.6, 141.6], ["M9", 242.6, 146.933], ["M9", 285.8, 136.267], ["M9", 285.8, 141.6], ["M9", 285.8, 146.933], ["M9", 329.0, 136.267], ["M9", 329.0, 141.6], ["M9", 329.0, 146.933], ["M9", 372.2, 136.267], ["M9", 372.2, 141.6], ["M9", 372.2, 146.933], ["M9", 415.4, 136.267], ["M9", 415.4, 141.6], ["M9", 415.4, 146.933], ["M9", 458.6, 136.267], ["M9", 458.6, 141.6], ["M9", 458.6, 146.933], ["M9", 501.8, 136.267], ["M9", 501.8, 141.6], ["M9", 501.8, 146.933], ["M9", 545.0, 136.267], ["M9", 545.0, 141.6], ["M9", 545.0, 146.933], ["M9", 26.6, 179.467], ["M9", 26.6, 184.8], ["M9", 26.6, 190.133], ["M9", 69.8, 179.467], ["M9", 69.8, 184.8], ["M9", 69.8, 190.133], ["M9", 113.0, 179.467], ["M9", 113.0, 184.8], ["M9", 113.0, 190.133], ["M9", 156.2, 179.467], ["M9", 156.2, 184.8], ["M9", 156.2, 190.133], ["M9", 199.4, 179.467], ["M9", 199.4, 184.8], ["M9", 199.4, 190.133], ["M9", 242.6, 179.467], ["M9", 242.6, 184.8], ["M9", 242.6, 190.133], ["M9", 285.8, 179.467], ["M9", 285.8, 184.8], ["M9", 285.8, 190.133], ["M9", 329.0, 179.467], ["M9", 329.0, 184.8], ["M9", 329.0, 190.133], ["M9", 372.2, 179.467], ["M9", 372.2, 184.8], ["M9", 372.2, 190.133], ["M9", 415.4, 179.467], ["M9", 415.4, 184.8], ["M9", 415.4, 190.133], ["M9", 458.6, 179.467], ["M9", 458.6, 184.8], ["M9", 458.6, 190.133], ["M9", 501.8, 179.467], ["M9", 501.8, 184.8], ["M9", 501.8, 190.133], ["M9", 545.0, 179.467], ["M9", 545.0, 184.8], ["M9", 545.0, 190.133], ["M9", 26.6, 222.667], ["M9", 26.6, 228.0], ["M9", 26.6, 233.333], ["M9", 69.8, 222.667], ["M9", 69.8, 228.0], ["M9", 69.8, 233.333], ["M9", 113.0, 222.667], ["M9", 113.0, 228.0], ["M9", 113.0, 233.333], ["M9", 156.2, 222.667], ["M9", 156.2, 228.0], ["M9", 156.2, 233.333], ["M9", 199.4, 222.667], ["M9", 199.4, 228.0], ["M9", 199.4, 233.333], ["M9", 242.6, 222.667], ["M9", 242.6, 228.0], ["M9", 242.6, 233.333], ["M9", 285.8, 222.667], ["M9", 285.8, 228.0], ["M9", 285.8, 233.333], ["M9", 329.0, 222.667], ["M9", 329.0, 228.0], ["M9", 329.0, 233.333], ["M9", 372.2, 222.667], ["M9", 372.2, 228.0], ["M9", 372.2, 233.333], ["M9", 415.4, 222.667], ["M9", 415.4, 228.0], ["M9", 415.4, 233.333], ["M9", 458.6, 222.667], ["M9", 458.6, 228.0], ["M9", 458.6, 233.333], ["M9", 501.8, 222.667], ["M9", 501.8, 228.0], ["M9", 501.8, 233.333], ["M9", 545.0, 222.667], ["M9", 545.0, 228.0], ["M9", 545.0, 233.333], ["M9", 26.6, 265.867], ["M9", 26.6, 271.2], ["M9", 26.6, 276.533], ["M9", 69.8, 265.867], ["M9", 69.8, 271.2], ["M9", 69.8, 276.533], ["M9", 113.0, 265.867], ["M9", 113.0, 271.2], ["M9", 113.0, 276.533], ["M9", 156.2, 265.867], ["M9", 156.2, 271.2], ["M9", 156.2, 276.533], ["M9", 199.4, 265.867], ["M9", 199.4, 271.2], ["M9", 199.4, 276.533], ["M9", 242.6, 265.867], ["M9", 242.6, 271.2], ["M9", 242.6, 276.533], ["M9", 285.8, 265.867], ["M9", 285.8, 271.2], ["M9", 285.8, 276.533], ["M9", 329.0, 265.867], ["M9", 329.0, 271.2], ["M9", 329.0, 276.533], ["M9", 372.2, 265.867], ["M9", 372.2, 271.2], ["M9", 372.2, 276.533], ["M9", 415.4, 265.867], ["M9", 415.4, 271.2], ["M9", 415.4, 276.533], ["M9", 458.6, 265.867], ["M9", 458.6, 271.2], ["M9", 458.6, 276.533], ["M9", 501.8, 265.867], ["M9", 501.8, 271.2], ["M9", 501.8, 276.533], ["M9", 545.0, 265.867], ["M9", 545.0, 271.2], ["M9", 545.0, 276.533], ["M9", 26.6, 309.067], ["M9", 26.6, 314.4], ["M9", 26.6, 319.733], ["M9", 69.8, 309.067], ["M9", 69.8, 314.4], ["M9", 69.8, 319.733], ["M9", 113.0, 309.067], ["M9", 113.0, 314.4], ["M9", 113.0, 319.733], ["M9", 156.2, 309.067], ["M9", 156.2, 314.4], ["M9", 156.2, 319.733], ["M9", 199.4, 309.067], ["M9", 199.4, 314.4], ["M9", 199.4, 319.733], ["M9", 242.6, 309.067], ["M9", 242.6, 314.4], ["M9", 242.6, 319.733], ["M9", 285.8, 309.067], ["M9", 285.8, 314.4], ["M9", 285.8, 319.733], ["M9", 329.0, 309.067], ["M9", 329.0, 314.4], ["M9", 329.0, 319.733], ["M9", 372.2, 309.067], ["M9", 372.2, 314.4], ["M9", 372.2, 319.733], ["M9", 415.4, 309.067], ["M9", 415.4, 314.4], ["M9", 415.4, 319.733], ["M9", 458.6, 309.067], ["M9", 458.6, 314.4], ["M9", 458.6, 319.733], ["M9", 501.8, 309.067], ["M9", 501.8, 314.4], ["M9", 501.8, 319.733], ["M9", 545.0, 309.067], ["M9", 545.0, 314.4], ["M9", 545.0, 319.733], ["M9", 26.6, 352.267], ["M9", 26.6, 357.6], ["M9", 26.6, 362.933], ["M9", 69.8, 352.267], ["M9", 69.8, 357.6], ["M9", 69.8, 362.933], ["M9", 113.0, 352.267], ["M9", 113.0, 357.6], ["M9", 113.0, 362.933], ["M9", 156.2, 352.267], ["M9", 156.2, 357.6], ["M9", 156.2, 362.933], ["M9", 199.4, 352.267], ["M9", 199.4, 357.6], ["M9", 199.4, 362.933], ["M9", 242.6, 352.267], ["M9", 242.6, 357.6], ["M9", 242.6, 362.933], ["M9", 285.8, 352.267], ["M9", 285.8, 357.6], ["M9", 285.8, 362.933], ["M9", 329.0, 352.267], ["M9", 329.0, 357.6], ["M9", 329.0, 362.933], ["M9", 372.2, 352.267], ["M9", 372.2, 357.6], ["M9", 372.2, 362.933], ["M9", 415.4, 352.267], ["M9", 415.4, 357.6], ["M9", 415.4, 362.933], ["M9", 458.6, 352.267], ["M9", 458.6, 357.6], ["M9", 458.6, 362.933], ["M9", 501.8, 352.267], ["M9", 501.8, 357.6], ["M9", 501.8, 362.933], ["M9", 545.0, 352.267], ["M9", 545.0, 357.6], ["M9", 545.0, 362.933]]
# END OF BUMP FEED POINTS
