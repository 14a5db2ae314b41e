# ktc_top timing in mission mode

source /opt/signoff/sdc.tcl

# core clock, 1.11 GHz
create_clock -name clk -period 900.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register block clock, clk divided by two. It is defined on the buffer behind the
# divider's bypass mux, because the clock tree builder fails on a generated clock
# that sits on the divider flop's own output.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_pins *u_axil_buf/Y]
set_clock_uncertainty -setup 27 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_clk]

# Hold test mode low: mission mode runs the divider and the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Hold the scan enable low: mission mode never shifts, and the shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]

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

# Load and result ports, toward the NoC router two partitions away
set core_in [get_ports {ld_valid ld_data* ld_last res_ready}]
set core_out [get_ports {ld_ready res_valid res_data* res_last}]
set_input_delay {*}$core -max 430 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 430 $core_out
set_output_delay {*}$core -min 0 $core_out

# phase of the divided clock, launched by clk
set_output_delay {*}$core -max 430 [get_ports axil_phase]
set_output_delay {*}$core -min 0 [get_ports axil_phase]

# Scan ports
#
# Bound the scan ports to one clk cycle of wire and logic. They carry no data in
# mission mode, which gives them no port budget, and the shift mode times them against
# the tester. The bound leaves out the clock latency, since the chain ends sit up to a
# whole tile tree below the top's clock and no outside register shares that clock.
set_max_delay 900.9 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 900.9 -ignore_clock_latency -to [get_ports scan_out*]
# Drop their hold checks, since nothing outside samples the chains in mission mode.
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# AXI4-Lite slave
#
# The chip drives and samples these ports on the clk edges that axil_phase marks, which
# are the register block's edges, so their budgets count from clk's mean arrival and a
# transfer has two clk cycles. The multicycle paths give that relation: an input launched
# at a marked edge is captured at the next, and an output is sampled at the marked edge
# after its launch. Both hold checks stay on the launching edge. The testbench asserts
# that these inputs change only at marked edges.
set register_in [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set register_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$core -max 720 $register_in
set_input_delay {*}$core -min 0 $register_in
set_multicycle_path -setup -start 2 -from $register_in -to [get_clocks axil_clk]
set_multicycle_path -hold -start 1 -from $register_in -to [get_clocks axil_clk]
set_output_delay {*}$core -max 720 $register_out
set_output_delay {*}$core -min 0 $register_out
set_multicycle_path -setup -end 2 -from [get_clocks axil_clk] -to $register_out
set_multicycle_path -hold -end 1 -from [get_clocks axil_clk] -to $register_out

# interrupt, from a register of the register block, sampled like the responses
set_output_delay {*}$core -max 320 [get_ports irq]
set_output_delay {*}$core -min 0 [get_ports irq]
set_multicycle_path -setup -end 2 -from [get_clocks axil_clk] -to [get_ports irq]
set_multicycle_path -hold -end 1 -from [get_clocks axil_clk] -to [get_ports irq]

# Resets
#
# Bound the asynchronous resets to what a clk cycle leaves beside the outside budget.
# rst_n and axil_rst_n are asserted at any time and reach only the clear pins of
# their two-flop synchronizers, whose release is synchronous.
set_max_delay -ignore_clock_latency 450 -from [get_ports {rst_n axil_rst_n}]
# Drop their hold checks, since an asynchronous assertion has no edge to hold against.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
