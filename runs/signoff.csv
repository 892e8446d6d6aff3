name,figure,value
gsr_slice,bench_idle_end_ns,6482
gsr_slice,bench_idle_start_ns,4615
gsr_slice,bench_oldest_latency_cycles,8
gsr_slice,bench_short_wave_records_per_kcycle,1000
gsr_slice,bench_tri_per_kcycle,968
gsr_slice,bench_vtx_per_kcycle,1000
gsr_slice,bench_workload_end_ns,3810
gsr_slice,bench_workload_start_ns,168
gsr_slice,cell_area_um2,3715.16
gsr_slice,core_area_um2,16922.3
gsr_slice,die_area_um2,17030.9
gsr_slice,excepted_endpoints,0
gsr_slice,exceptions,2
gsr_slice,hold_slack_ns,0.00555
gsr_slice,period_ns,0.889
gsr_slice,power_mw,44.2218
gsr_slice,setup_slack_ns,0.007809
gsr_slice,synth_cells,23113
gsr_slice,timed_endpoints,19591
gsr_slice,wire_length_um,184577
gsr_top,bench_idle_end_ns,6482
gsr_top,bench_idle_start_ns,4615
gsr_top,bench_oldest_latency_cycles,8
gsr_top,bench_short_wave_records_per_kcycle,1000
gsr_top,bench_tri_per_kcycle,968
gsr_top,bench_vtx_per_kcycle,1000
gsr_top,bench_workload_end_ns,3810
gsr_top,bench_workload_start_ns,168
gsr_top,cell_area_um2,2880.66
gsr_top,core_area_um2,87853.8
gsr_top,die_area_um2,88125.1
gsr_top,excepted_endpoints,773
gsr_top,exceptions,9
gsr_top,hold_slack_ns,0.006719
gsr_top,max_delays_ns,0.889
gsr_top,period_ns,0.889
gsr_top,power_mw,188.947
gsr_top,setup_slack_ns,0.00791
gsr_top,synth_cells,14942
gsr_top,timed_endpoints,16477
gsr_top,wire_length_um,343326
