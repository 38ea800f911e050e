name,figure,value
hif,bench_cycles,10560
hif,bench_release_latency_cycles,8
hif,bench_sustained_beats_per_cycle,1
hif,bench_workload_window_end_ns,10518
hif,bench_workload_window_start_ns,2518
hif,cell_area_um2,11357
hif,core_area_um2,66674.5
hif,die_area_um2,68072.1
hif,excepted_endpoints,254
hif,exceptions,8
hif,hold_slack_ns,0.004696
hif,max_delays_ns,1
hif,period_ns,1
hif,power_mw,161.841
hif,setup_slack_ns,0.11409
hif,synth_cells,50014
hif,timed_endpoints,73984
hif,wire_length_um,955232
