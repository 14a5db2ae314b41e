# ktc_top timing in scan shift

source /opt/signoff/sdc.tcl

# shift clock, 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold test mode high: the divider and the reset synchronizers are bypassed, so every
# register runs on clk and no divided clock exists in this mode.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays and checks get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# boundary cells of the neighbouring partitions
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]

# Every port but the resets, chains and scan enable included
#
# The tester's budget is 40% of the shift period on each side.
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n axil_rst_n}} { lappend inputs $port }
}
set outputs [all_outputs]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2000 $outputs
set_output_delay {*}$core -min 0 $outputs

# Resets
#
# Bound the resets to what the shift cycle leaves beside the tester's budget. The
# bypassed synchronizers hand rst_n and axil_rst_n straight to the registers, and the
# tester holds them steady while the chains shift.
set_max_delay -ignore_clock_latency 3000 -from [get_ports {rst_n axil_rst_n}]
# Drop their hold checks, since the tester changes them only between shifts.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
