name,figure,value
rneq_slice,bench_capture_end_ns,1962
rneq_slice,bench_capture_start_ns,1707
rneq_slice,bench_latency_cycles,35
rneq_slice,bench_throughput_symbols_per_cycle,32
rneq_slice,bench_warmup_steps,5
rneq_slice,cell_area_um2,3749.36
rneq_slice,core_area_um2,9114.72
rneq_slice,die_area_um2,9183.77
rneq_slice,excepted_endpoints,0
rneq_slice,exceptions,9
rneq_slice,hold_slack_ns,0.012337
rneq_slice,period_ns,1
rneq_slice,power_mw,22.1643
rneq_slice,setup_slack_ns,0.03062
rneq_slice,synth_cells,20872
rneq_slice,timed_endpoints,36254
rneq_slice,wire_length_um,130981
rneq_top,bench_capture_end_ns,1962
rneq_top,bench_capture_start_ns,1707
rneq_top,bench_latency_cycles,35
rneq_top,bench_throughput_symbols_per_cycle,32
rneq_top,bench_warmup_steps,5
rneq_top,cell_area_um2,3171.28
rneq_top,core_area_um2,54607.9
rneq_top,die_area_um2,54966
rneq_top,excepted_endpoints,4228
rneq_top,exceptions,39
rneq_top,hold_slack_ns,0.011118
rneq_top,latency_at_planned_depth_cycles,32
rneq_top,max_delays_ns,6.5
rneq_top,period_ns,1
rneq_top,power_mw,119.662
rneq_top,setup_slack_ns,0.089367
rneq_top,synth_cells,14458
rneq_top,timed_endpoints,37652
rneq_top,wire_length_um,323360
