name,figure,value
oban_cu,bench_branch_latency_cycles,16
oban_cu,bench_cycles,3472
oban_cu,bench_lane_ops_per_cycle,26.46
oban_cu,bench_store_latency_cycles,8
oban_cu,bench_window_end_ns,4183.12
oban_cu,bench_window_start_ns,1878.12
oban_cu,cell_area_um2,8746.24
oban_cu,core_area_um2,179731
oban_cu,die_area_um2,179881
oban_cu,excepted_endpoints,0
oban_cu,exceptions,4
oban_cu,hold_slack_ns,-0.088382
oban_cu,period_ns,1.25
oban_cu,power_mw,454.099
oban_cu,setup_slack_ns,-0.292326
oban_cu,synth_cells,41898
oban_cu,timed_endpoints,40224
oban_cu,wire_length_um,1.55091e+06
oban_simd,bench_branch_latency_cycles,16
oban_simd,bench_cycles,3472
oban_simd,bench_lane_ops_per_cycle,26.46
oban_simd,bench_store_latency_cycles,8
oban_simd,bench_window_end_ns,4183.12
oban_simd,bench_window_start_ns,1878.12
oban_simd,cell_area_um2,9309.97
oban_simd,core_area_um2,37467.5
oban_simd,die_area_um2,37597.2
oban_simd,excepted_endpoints,0
oban_simd,exceptions,3
oban_simd,hold_slack_ns,0.006594
oban_simd,period_ns,1.25
oban_simd,power_mw,104.535
oban_simd,setup_slack_ns,0.04026
oban_simd,synth_cells,54695
oban_simd,timed_endpoints,54827
oban_simd,wire_length_um,640280
