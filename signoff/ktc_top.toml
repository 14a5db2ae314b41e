include = ["signoff/ktc_top.limits.toml", "signoff/ktc_top.bumps.toml"]
design = "design.json"
patience = 4
# the register block clock is clk divided by two in the block
related_clocks = [["clk", "axil_clk"]]

[vars]
tile_views = "build/top/views"

[files]
synth = "build/top/1_synth.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ktc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ktc_top.shift.sdc"]

# own simulation model, which overwrites where the kit's ORs
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# views of the tile that the top was built with
[[macro]]
name = "ktc_tile"
lef = "$tile_views/ktc_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "$tile_views/ktc_tile_slow.lib", fast = "$tile_views/ktc_tile_fast.lib", typical = "$tile_views/ktc_tile_typical.lib" }

# the widest writable field ends at bit 26 (INJECT), so no register reads the top five
# bits of the AXI4-Lite write data
[[allow]]
what = "unread_input"
names = ["axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "no register field lies above bit 26, and the interface leaves those write-data bits without effect"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets"

# The tile chains enter the column-0 tiles straight from their scan inputs. Inside each
# tile the scan enable, held at 0 in mission mode, keeps every scan multiplexer on its
# functional input; the search stops at the hardened tile, so it can't see that mux.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_row[*].g_col[*].u_tile.scan_in"]
modes = ["func"]
reason = "scan data: in mission mode scan_en = 0 holds each tile's scan multiplexers on their functional inputs, so no tile register samples scan_in; the shift mode times the chains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

# White-box bench: a probe bound into every tile's root clock gate cell, which the design's own
# bench, kept to the ports, can't see
[[extra_bench]]
top = "ktc_white_box_tb"
files = ["tb/ktc_axil_master.sv", "tb/ktc_load_driver.sv", "tb/ktc_result_monitor.sv", "tb/ktc_tb.sv",
         "tb/ktc_white_box_tb.sv"]
plusargs = ["+test=workload"]
timescale = "1ns/1ps"

[power]
workload = "test=workload"
