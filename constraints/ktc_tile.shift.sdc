# ktc_tile timing in scan shift

source /opt/signoff/sdc.tcl

# shift clock, 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# boundary cells of the neighbouring tiles and of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# Every port, chains and scan enable included
#
# The tester's budget at the top is 40% of the shift period on each side, and the
# tile takes the same 2 ns, since its chains join those of its neighbours.
# Earliest arrivals are as in mission mode.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 50 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs
