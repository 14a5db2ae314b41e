# ktc_tile timing in mission mode

source /opt/signoff/sdc.tcl

# core clock, 1.11 GHz
create_clock -name clk -period 900.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the scan enable low: mission mode never shifts, and the shift paths are timed
# in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# boundary cells of the neighbouring tiles and of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# A and B forwarding and the result chain
#
# A tile-to-tile path is a register, the injection XOR, a port buffer, a channel of
# at most 12 um and the next tile's port buffer and register. At SS the register, XOR
# and buffer take about 130 ps (55, 30 and 47 ps) and the tile's own wire to a far
# edge up to 80 ps more. With 550 ps outside, each side keeps 900.9 - 27 - 550 = 324 ps
# inside the tile, and the channel gets what the two sides leave of 873.9 ps (over
# 200 ps). The earliest arrival is a neighbour's clock-to-output with its port buffer
# at FF (about 56 ps), taken as 50 ps; outputs need nothing held beyond the edge.
set forwarded_in [get_ports {a_in_* b_in_* acc_in_*}]
set forwarded_out [get_ports {a_out_* b_out_* acc_out_*}]
set_input_delay {*}$outside -max 550 $forwarded_in
set_input_delay {*}$outside -min 50 $forwarded_in
set_output_delay {*}$outside -max 550 $forwarded_out
set_output_delay {*}$outside -min 0 $forwarded_out

# Control from the top, and scan
#
# These come from registers of the top beside the tile (the retimed clock enable, the
# reset, fault injection, the tied row) or go to the sequencer's fault record. The
# top's registers there are clocked ahead of the tile's tree, so 450 ps outside is
# generous to the top and leaves 424 ps inside for the reset's fan-out.
set control_in [get_ports {rst_n tile_clk_en tile_row* tile_inject_* scan_in*}]
set control_out [get_ports {tile_link_fault scan_out*}]
set_input_delay {*}$outside -max 450 $control_in
set_input_delay {*}$outside -min 50 $control_in
set_output_delay {*}$outside -max 450 $control_out
set_output_delay {*}$outside -min 0 $control_out
