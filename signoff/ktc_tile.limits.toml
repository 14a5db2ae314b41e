# Keflavik-TC tile, the hardened partition instantiated 16 times in ktc_top
kind = "block"
kit = "asap7"
# planned at 19,000 cells for 16 lanes, held here at twice that
cells = 38000

[limits]
# the top takes 2.5% of the 3% rail budget
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# core clock, 1.11 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]

# scan shift, 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# outline fixed at RTL freeze from 68% utilization, 71.496 x 72.360 um
[[goal]]
figure = "die_area_um2"
max = 5174
