name,figure,value
lecco_prx,bench_bytes_per_us,279.9
lecco_prx,bench_cmt_latency,14
lecco_prx,bench_cmt_latency_phase0,13
lecco_prx,bench_cmt_latency_phase1,13
lecco_prx,bench_cmt_latency_phase2,14
lecco_prx,bench_cmt_latency_phase3,14
lecco_prx,bench_frames_per_us,1.387
lecco_prx,bench_key_interval,3
lecco_prx,bench_key_interval_skip,5
lecco_prx,bench_mbist_cycles,15394
lecco_prx,bench_mbist_end_ns,117555
lecco_prx,bench_mbist_start_ns,4440
lecco_prx,bench_pause_us,23.87
lecco_prx,bench_workload_ns,1.08149e+06
lecco_prx,cell_area_um2,454112
lecco_prx,core_area_um2,2.08796e+06
lecco_prx,die_area_um2,2.22432e+06
lecco_prx,excepted_endpoints,7944
lecco_prx,exceptions,16
lecco_prx,hold_slack_ns,0.07343
lecco_prx,max_delays_ns,27.348
lecco_prx,period_ns,7.348
lecco_prx,power_mw,11.0985
lecco_prx,setup_slack_ns,1.30755
lecco_prx,synth_cells,16800
lecco_prx,timed_endpoints,25340
lecco_prx,wire_length_um,2.13749e+06
lecco_prx_155,bench_bytes_per_us,278.7
lecco_prx_155,bench_cmt_latency,14
lecco_prx_155,bench_cmt_latency_phase0,12
lecco_prx_155,bench_cmt_latency_phase1,12
lecco_prx_155,bench_cmt_latency_phase2,14
lecco_prx_155,bench_cmt_latency_phase3,14
lecco_prx_155,bench_frames_per_us,1.548
lecco_prx_155,bench_key_interval,3
lecco_prx_155,bench_key_interval_skip,4
lecco_prx_155,bench_mbist_cycles,15405
lecco_prx_155,bench_mbist_end_ns,103474
lecco_prx_155,bench_mbist_start_ns,4420
lecco_prx_155,bench_pause_us,23.86
lecco_prx_155,bench_workload_ns,969001
lecco_prx_155,cell_area_um2,454112
lecco_prx_155,core_area_um2,2.08796e+06
lecco_prx_155,die_area_um2,2.22432e+06
lecco_prx_155,excepted_endpoints,7944
lecco_prx_155,exceptions,16
lecco_prx_155,hold_slack_ns,0.07343
lecco_prx_155,max_delays_ns,26.43
lecco_prx_155,period_ns,6.43
lecco_prx_155,power_mw,12.0767
lecco_prx_155,setup_slack_ns,0.389551
lecco_prx_155,synth_cells,16800
lecco_prx_155,timed_endpoints,25340
lecco_prx_155,wire_length_um,2.13749e+06
lecco_prx_q512,bench_bytes_per_us,279.9
lecco_prx_q512,bench_cmt_latency,14
lecco_prx_q512,bench_cmt_latency_phase0,13
lecco_prx_q512,bench_cmt_latency_phase1,13
lecco_prx_q512,bench_cmt_latency_phase2,14
lecco_prx_q512,bench_cmt_latency_phase3,14
lecco_prx_q512,bench_frames_per_us,1.387
lecco_prx_q512,bench_key_interval,3
lecco_prx_q512,bench_key_interval_skip,3
lecco_prx_q512,bench_mbist_cycles,46118
lecco_prx_q512,bench_mbist_end_ns,343315
lecco_prx_q512,bench_mbist_start_ns,4440
lecco_prx_q512,bench_pause_us,47.74
lecco_prx_q512,bench_workload_ns,1.08149e+06
lecco_prx_q512,cell_area_um2,508440
lecco_prx_q512,core_area_um2,2.91377e+06
lecco_prx_q512,die_area_um2,3.07441e+06
lecco_prx_q512,excepted_endpoints,9212
lecco_prx_q512,exceptions,18
lecco_prx_q512,hold_slack_ns,0.080551
lecco_prx_q512,max_delays_ns,27.348
lecco_prx_q512,multicycles,3
lecco_prx_q512,period_ns,7.348
lecco_prx_q512,power_mw,11.692
lecco_prx_q512,setup_slack_ns,1.15025
lecco_prx_q512,synth_cells,17882
lecco_prx_q512,timed_endpoints,28083
lecco_prx_q512,wire_length_um,2.30881e+06
