name,figure,value
mcc_channel,bench_cycles,10767
mcc_channel,cell_area_um2,475966
mcc_channel,core_area_um2,1.17528e+06
mcc_channel,die_area_um2,1.19382e+06
mcc_channel,excepted_endpoints,0
mcc_channel,exceptions,4
mcc_channel,hold_slack_ns,0.039997
mcc_channel,period_ns,8.138
mcc_channel,power_mw,26.3147
mcc_channel,setup_slack_ns,0.089182
mcc_channel,synth_cells,31175
mcc_channel,timed_endpoints,17464
mcc_channel,wire_length_um,1.16533e+06
mcc_top,bench_boundary_pulse_frames_differing,0
mcc_top,bench_boundary_target_frames_differing,0
mcc_top,bench_cycles,32972
mcc_top,bench_latency_cycles_carrier0,57
mcc_top,bench_latency_cycles_carrier1,57
mcc_top,bench_latency_cycles_carrier2,57
mcc_top,bench_latency_cycles_carrier3,57
mcc_top,bench_latency_excess_carrier0,30
mcc_top,bench_latency_excess_carrier1,30
mcc_top,bench_latency_excess_carrier2,30
mcc_top,bench_latency_excess_carrier3,30
mcc_top,bench_output_samples_per_cycle,1
mcc_top,bench_stream_end_ns,268163
mcc_top,bench_stream_start_ns,201041
mcc_top,cell_area_um2,357317
mcc_top,core_area_um2,5.68607e+06
mcc_top,die_area_um2,5.88416e+06
mcc_top,excepted_endpoints,2674
mcc_top,exceptions,12
mcc_top,hold_slack_ns,0.028382
mcc_top,max_delays_ns,64.414
mcc_top,period_ns,8.138
mcc_top,power_mw,124.538
mcc_top,setup_slack_ns,0.119661
mcc_top,synth_cells,15676
mcc_top,timed_endpoints,12518
mcc_top,wire_length_um,1.74508e+06
mcc_top_eco,bench_boundary_pulse_frames_differing,0
mcc_top_eco,bench_boundary_target_frames_differing,0
mcc_top_eco,bench_cycles,32972
mcc_top_eco,bench_latency_cycles_carrier0,57
mcc_top_eco,bench_latency_cycles_carrier1,57
mcc_top_eco,bench_latency_cycles_carrier2,57
mcc_top_eco,bench_latency_cycles_carrier3,57
mcc_top_eco,bench_latency_excess_carrier0,30
mcc_top_eco,bench_latency_excess_carrier1,30
mcc_top_eco,bench_latency_excess_carrier2,30
mcc_top_eco,bench_latency_excess_carrier3,30
mcc_top_eco,bench_output_samples_per_cycle,1
mcc_top_eco,bench_stream_end_ns,268163
mcc_top_eco,bench_stream_start_ns,201041
mcc_top_eco,cell_area_um2,368936
mcc_top_eco,core_area_um2,5.68607e+06
mcc_top_eco,die_area_um2,5.88416e+06
mcc_top_eco,excepted_endpoints,2802
mcc_top_eco,exceptions,12
mcc_top_eco,hold_slack_ns,0.054639
mcc_top_eco,max_delays_ns,64.414
mcc_top_eco,period_ns,8.138
mcc_top_eco,power_mw,192.529
mcc_top_eco,setup_slack_ns,0.076442
mcc_top_eco,synth_cells,16610
mcc_top_eco,timed_endpoints,12444
mcc_top_eco,wire_length_um,1.77621e+06
