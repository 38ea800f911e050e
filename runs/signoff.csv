name,figure,value
hif,bench_cycles,10559
hif,bench_held_class_input_beats_per_cycle,1
hif,bench_held_class_offered_beats_per_cycle,0.6249
hif,bench_held_class_one_beat_input_beats_per_cycle,0.8585
hif,bench_held_class_one_beat_offered_beats_per_cycle,0.6667
hif,bench_held_class_one_beat_output_beats_per_cycle,0.5669
hif,bench_held_class_output_beats_per_cycle,0.6144
hif,bench_release_latency_cycles,8
hif,bench_sustained_beats_per_cycle,1
hif,bench_workload_window_end_ns,10518
hif,bench_workload_window_start_ns,2518
hif,cell_area_um2,11564
hif,core_area_um2,67037.7
hif,die_area_um2,68439.6
hif,excepted_endpoints,254
hif,exceptions,8
hif,hold_slack_ns,0.006455
hif,max_delays_ns,1
hif,period_ns,1
hif,power_mw,163.804
hif,setup_slack_ns,0.027517
hif,synth_cells,50938
hif,timed_endpoints,74240
hif,wire_length_um,972344
hif8,bench_cycles,28930
hif8,bench_held_class_aligned_input_beats_per_cycle,1
hif8,bench_held_class_aligned_offered_beats_per_cycle,0.5006
hif8,bench_held_class_aligned_output_beats_per_cycle,0.4911
hif8,bench_held_class_input_beats_per_cycle,1
hif8,bench_held_class_offered_beats_per_cycle,0.5006
hif8,bench_held_class_one_beat_input_beats_per_cycle,0.7356
hif8,bench_held_class_one_beat_offered_beats_per_cycle,0.6671
hif8,bench_held_class_one_beat_output_beats_per_cycle,0.4892
hif8,bench_held_class_output_beats_per_cycle,0.4911
hif8,bench_pause_one_class_beats_per_cycle,1
hif8,bench_pause_workload_beats_per_cycle,1
hif8,bench_release_latency_cycles,8
hif8,bench_sustained_beats_per_cycle,1
hif8,bench_weight_four_mix_beats_per_cycle,1
hif8,bench_weight_one_burst_idle_cycles,0
hif8,bench_weight_one_mix_beats_per_cycle,1
hif8,bench_workload_window_end_ns,10638
hif8,bench_workload_window_start_ns,2638
hif8,cell_area_um2,14262.2
hif8,core_area_um2,71499.6
hif8,die_area_um2,72946.8
hif8,excepted_endpoints,320
hif8,exceptions,8
hif8,hold_slack_ns,0.009069
hif8,max_delays_ns,1
hif8,period_ns,1
hif8,power_mw,162.688
hif8,setup_slack_ns,0.005241
hif8,synth_cells,67943
hif8,timed_endpoints,88144
hif8,wire_length_um,1.15679e+06
hif_alarm_enable,bench_cycles,10559
hif_alarm_enable,bench_held_class_input_beats_per_cycle,1
hif_alarm_enable,bench_held_class_offered_beats_per_cycle,0.6249
hif_alarm_enable,bench_held_class_one_beat_input_beats_per_cycle,0.8585
hif_alarm_enable,bench_held_class_one_beat_offered_beats_per_cycle,0.6667
hif_alarm_enable,bench_held_class_one_beat_output_beats_per_cycle,0.5669
hif_alarm_enable,bench_held_class_output_beats_per_cycle,0.6144
hif_alarm_enable,bench_release_latency_cycles,8
hif_alarm_enable,bench_sustained_beats_per_cycle,1
hif_alarm_enable,bench_workload_window_end_ns,10518
hif_alarm_enable,bench_workload_window_start_ns,2518
hif_alarm_enable,cell_area_um2,11636.4
hif_alarm_enable,core_area_um2,67037.7
hif_alarm_enable,die_area_um2,68439.6
hif_alarm_enable,excepted_endpoints,256
hif_alarm_enable,exceptions,8
hif_alarm_enable,hold_slack_ns,0.006453
hif_alarm_enable,max_delays_ns,1
hif_alarm_enable,period_ns,1
hif_alarm_enable,power_mw,163.895
hif_alarm_enable,setup_slack_ns,0.027517
hif_alarm_enable,synth_cells,50874
hif_alarm_enable,timed_endpoints,74256
hif_alarm_enable,wire_length_um,976318
hif_fast,bench_cycles,28789
hif_fast,bench_held_class_aligned_input_beats_per_cycle,1
hif_fast,bench_held_class_aligned_offered_beats_per_cycle,0.5006
hif_fast,bench_held_class_aligned_output_beats_per_cycle,0.4911
hif_fast,bench_held_class_input_beats_per_cycle,1
hif_fast,bench_held_class_offered_beats_per_cycle,0.5006
hif_fast,bench_held_class_one_beat_input_beats_per_cycle,0.9108
hif_fast,bench_held_class_one_beat_offered_beats_per_cycle,0.6667
hif_fast,bench_held_class_one_beat_output_beats_per_cycle,0.6
hif_fast,bench_held_class_output_beats_per_cycle,0.4911
hif_fast,bench_pause_one_class_beats_per_cycle,1
hif_fast,bench_pause_workload_beats_per_cycle,1
hif_fast,bench_release_latency_cycles,8
hif_fast,bench_sustained_beats_per_cycle,1
hif_fast,bench_weight_four_mix_beats_per_cycle,1
hif_fast,bench_weight_one_burst_idle_cycles,0
hif_fast,bench_weight_one_mix_beats_per_cycle,1
hif_fast,bench_workload_window_end_ns,8818
hif_fast,bench_workload_window_start_ns,2146
hif_fast,cell_area_um2,11649.5
hif_fast,core_area_um2,67037.7
hif_fast,die_area_um2,68439.6
hif_fast,excepted_endpoints,256
hif_fast,exceptions,8
hif_fast,hold_slack_ns,0.008811
hif_fast,max_delays_ns,0.833
hif_fast,period_ns,0.833
hif_fast,power_mw,191.743
hif_fast,setup_slack_ns,0.007488
hif_fast,synth_cells,52919
hif_fast,timed_endpoints,74284
hif_fast,wire_length_um,1.01803e+06
hif_fmask,bench_cycles,10559
hif_fmask,bench_held_class_input_beats_per_cycle,1
hif_fmask,bench_held_class_offered_beats_per_cycle,0.6249
hif_fmask,bench_held_class_one_beat_input_beats_per_cycle,0.8585
hif_fmask,bench_held_class_one_beat_offered_beats_per_cycle,0.6667
hif_fmask,bench_held_class_one_beat_output_beats_per_cycle,0.5669
hif_fmask,bench_held_class_output_beats_per_cycle,0.6144
hif_fmask,bench_release_latency_cycles,8
hif_fmask,bench_sustained_beats_per_cycle,1
hif_fmask,bench_workload_window_end_ns,10518
hif_fmask,bench_workload_window_start_ns,2518
hif_fmask,cell_area_um2,11572.5
hif_fmask,core_area_um2,67037.7
hif_fmask,die_area_um2,68439.6
hif_fmask,excepted_endpoints,256
hif_fmask,exceptions,8
hif_fmask,hold_slack_ns,0.006434
hif_fmask,max_delays_ns,1
hif_fmask,period_ns,1
hif_fmask,power_mw,163.809
hif_fmask,setup_slack_ns,0.027517
hif_fmask,synth_cells,50982
hif_fmask,timed_endpoints,74252
hif_fmask,wire_length_um,974996
hif_power,bench_cycles,28686
hif_power,bench_held_class_aligned_input_beats_per_cycle,1
hif_power,bench_held_class_aligned_offered_beats_per_cycle,0.5006
hif_power,bench_held_class_aligned_output_beats_per_cycle,0.4911
hif_power,bench_held_class_input_beats_per_cycle,1
hif_power,bench_held_class_offered_beats_per_cycle,0.5006
hif_power,bench_held_class_one_beat_input_beats_per_cycle,0.9108
hif_power,bench_held_class_one_beat_offered_beats_per_cycle,0.6667
hif_power,bench_held_class_one_beat_output_beats_per_cycle,0.6
hif_power,bench_held_class_output_beats_per_cycle,0.4911
hif_power,bench_pause_one_class_beats_per_cycle,1
hif_power,bench_pause_workload_beats_per_cycle,1
hif_power,bench_release_latency_cycles,8
hif_power,bench_sustained_beats_per_cycle,1
hif_power,bench_weight_four_mix_beats_per_cycle,1
hif_power,bench_weight_one_burst_idle_cycles,0
hif_power,bench_weight_one_mix_beats_per_cycle,1
hif_power,bench_workload_window_end_ns,10518
hif_power,bench_workload_window_start_ns,2518
hif_power,cell_area_um2,11426
hif_power,core_area_um2,67037.7
hif_power,die_area_um2,68439.6
hif_power,excepted_endpoints,256
hif_power,exceptions,8
hif_power,hold_slack_ns,0.009605
hif_power,max_delays_ns,1
hif_power,period_ns,1
hif_power,power_mw,158.793
hif_power,setup_slack_ns,0.020985
hif_power,synth_cells,52831
hif_power,timed_endpoints,74284
hif_power,wire_length_um,977404
hif_spares,bench_cycles,10559
hif_spares,bench_held_class_input_beats_per_cycle,1
hif_spares,bench_held_class_offered_beats_per_cycle,0.6249
hif_spares,bench_held_class_one_beat_input_beats_per_cycle,0.8585
hif_spares,bench_held_class_one_beat_offered_beats_per_cycle,0.6667
hif_spares,bench_held_class_one_beat_output_beats_per_cycle,0.5669
hif_spares,bench_held_class_output_beats_per_cycle,0.6144
hif_spares,bench_release_latency_cycles,8
hif_spares,bench_sustained_beats_per_cycle,1
hif_spares,bench_workload_window_end_ns,10518
hif_spares,bench_workload_window_start_ns,2518
hif_spares,cell_area_um2,11636.4
hif_spares,core_area_um2,67037.7
hif_spares,die_area_um2,68439.6
hif_spares,excepted_endpoints,256
hif_spares,exceptions,8
hif_spares,hold_slack_ns,0.006453
hif_spares,max_delays_ns,1
hif_spares,period_ns,1
hif_spares,power_mw,163.893
hif_spares,setup_slack_ns,0.027517
hif_spares,synth_cells,50982
hif_spares,timed_endpoints,74252
hif_spares,wire_length_um,975665
