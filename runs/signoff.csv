name,figure,value
mcc_channel,bench_cycles,10767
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
