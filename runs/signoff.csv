name,figure,value
ktc_tile,bench_gemm_cycles,4096
ktc_tile,bench_lanes,16
ktc_tile,bench_safe_gemm_cycles,8192
ktc_tile,cell_area_um2,3598.64
ktc_tile,core_area_um2,5019.25
ktc_tile,die_area_um2,5173.45
ktc_tile,excepted_endpoints,0
ktc_tile,exceptions,1
ktc_tile,hold_slack_ns,0.007289
ktc_tile,period_ns,0.9009
ktc_tile,power_mw,18.0396
ktc_tile,setup_slack_ns,0.032162
ktc_tile,synth_cells,21276
ktc_tile,timed_endpoints,21110
ktc_tile,wire_length_um,165516
ktc_top,bench_gemm_cycles,4096
ktc_top,bench_lanes,16
ktc_top,bench_safe_gemm_cycles,8192
ktc_top,cell_area_um2,9122.49
ktc_top,core_area_um2,275080
ktc_top,die_area_um2,277362
ktc_top,excepted_endpoints,3752
ktc_top,exceptions,17
ktc_top,gemm_cycles_at_16_lanes,4096
ktc_top,hold_slack_ns,0.010008
ktc_top,max_delays_ns,4.3509
ktc_top,multicycles,3
ktc_top,period_ns,0.9009
ktc_top,power_mw,552.168
ktc_top,safe_gemm_cycles_at_16_lanes,8192
ktc_top,setup_slack_ns,0.014164
ktc_top,synth_cells,31870
ktc_top,timed_endpoints,80431
ktc_top,wire_length_um,1.42679e+06
