name,figure,value
rop_slice,bench_cycles,8697
rop_slice,bench_decomp_lanes,16
rop_slice,bench_fragments_per_kcycle,1940
rop_slice,bench_max_wait,39
rop_slice,bench_window_end_ns,6599
rop_slice,bench_window_start_ns,929
rop_slice,cell_area_um2,8411.45
rop_slice,core_area_um2,17246.9
rop_slice,die_area_um2,18400.2
rop_slice,excepted_endpoints,0
rop_slice,exceptions,2
rop_slice,hold_slack_ns,0.012314
rop_slice,period_ns,1
rop_slice,power_mw,50.6066
rop_slice,setup_slack_ns,0.002156
rop_slice,synth_cells,48671
rop_slice,timed_endpoints,42902
rop_slice,wire_length_um,435630
rop_top,bench_cycles,8697
rop_top,bench_decomp_lanes,16
rop_top,bench_fragments_per_kcycle,1940
rop_top,bench_max_wait,39
rop_top,bench_window_end_ns,6599
rop_top,bench_window_start_ns,929
rop_top,cell_area_um2,6228.01
rop_top,core_area_um2,168176
rop_top,die_area_um2,170061
rop_top,excepted_endpoints,490
rop_top,exceptions,14
rop_top,hold_slack_ns,0.005021
rop_top,max_delays_ns,1
rop_top,period_ns,1
rop_top,power_mw,30.3905
rop_top,setup_slack_ns,0.002658
rop_top,synth_cells,23033
rop_top,throughput_ratio,0.97
rop_top,timed_endpoints,36690
rop_top,wire_length_um,936535
