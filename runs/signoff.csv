name,figure,value
hif,bench_cycles,10560
hif,bench_release_latency_cycles,8
hif,bench_sustained_beats_per_cycle,1
hif,bench_workload_window_end_ns,10518
hif,bench_workload_window_start_ns,2518
hif,cell_area_um2,11594.3
hif,core_area_um2,67037.7
hif,die_area_um2,68439.6
hif,excepted_endpoints,254
hif,exceptions,8
hif,hold_slack_ns,0.009481
hif,max_delays_ns,1
hif,period_ns,1
hif,power_mw,163.083
hif,setup_slack_ns,0.025779
hif,synth_cells,50014
hif,timed_endpoints,73984
hif,wire_length_um,964135
