# Keflavik-TC partition top, with sixteen ktc_tile blocks and twenty SRAMs
kind = "block"
kit = "asap7"
# planned at 25,000 cells of the top's own logic, held here at twice that
cells = 50000

[limits]
# the tile takes 0.5% of the 3% rail budget
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# every SRAM counted as active for the drop
[power]
macro_mw = { fakeram7_256x256 = 8.0 }

# core clock, 1.11 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]

# AXI4-Lite clock, clk divided by two in the block
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.8018
uncertainty_ns = [0.008, 0.027]

# scan shift, 200 MHz, with the divider bypassed
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# load and result ports, toward the NoC router two partitions away
[[timing.port]]
name = ["ld_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

# phase of the divided clock, launched by clk
[[timing.port]]
name = ["axil_phase"]
modes = ["func"]
output_ns = [0.0, 0.43]

# AXI4-Lite slave
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

# interrupt
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.32]

# tester budget in scan shift, 40% of the shift period each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# boundary cells of the neighbouring partitions
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput, scaled to 16 lanes a tile
[[goal]]
figure = "gemm_cycles_at_16_lanes"
value = "bench_gemm_cycles * bench_lanes / 16"
max = 4096

[[goal]]
figure = "safe_gemm_cycles_at_16_lanes"
value = "bench_safe_gemm_cycles * bench_lanes / 16"
max = 8192

# outline fixed at RTL freeze, 477.576 x 580.770 um (1.22:1) around the 4x4 tile array
[[goal]]
figure = "die_area_um2"
max = 277362
