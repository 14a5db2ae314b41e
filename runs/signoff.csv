name,figure,value
ktc_tile,bench_gemm_cycles,4096
ktc_tile,bench_lanes,16
ktc_tile,bench_safe_gemm_cycles,8192
ktc_tile,cell_area_um2,3613.99
ktc_tile,core_area_um2,5019.25
ktc_tile,die_area_um2,5173.45
ktc_tile,excepted_endpoints,0
ktc_tile,exceptions,2
ktc_tile,hold_slack_ns,0.007368
ktc_tile,period_ns,0.9009
ktc_tile,power_mw,18.0952
ktc_tile,setup_slack_ns,0.040122
ktc_tile,synth_cells,21276
ktc_tile,timed_endpoints,16950
ktc_tile,wire_length_um,166714
