include = "signoff/ktc_tile.limits.toml"
design = "designs/ktc_tile.json"

[files]
synth = "build/tile/1_synth.v"
def = "build/tile/6_final.def"
gds = "build/tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ktc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ktc_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

# bench at the tile's own ports
[[extra_bench]]
top = "ktc_tile_port_tb"
files = ["tb/ktc_tile_port_tb.sv"]
plusargs = ["+test=all +seed=1"]
timescale = "1ns/1ps"

[power]
workload = "test=workload"

# Port budgets derived from the top. A forwarding or chain path between two
# tiles is a register, at most an injection gate, a 12 um channel and the next
# tile's input register, so each side keeps 550 ps of the 900.9 ps period.
[[timing.port]]
name = ["a_*", "b_*", "acc_*"]
modes = ["func"]
input_ns = [0.05, 0.55]
output_ns = [0.0, 0.55]

# control from the retiming registers next to each tile
[[timing.port]]
name = ["rst_n", "tile_*", "scan_*"]
modes = ["func"]
input_ns = [0.05, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.05, 2.0]
output_ns = [0.0, 2.0]

# boundary cells of the neighbouring tiles and the top
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the SRAMs of the top that hosts the tile's bench, with the project's own model
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]
