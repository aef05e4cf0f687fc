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
lecco_prx,bench_pause_us,23.87
lecco_prx,bench_workload_ns,1.08149e+06
lecco_prx,cell_area_um2,417089
lecco_prx,core_area_um2,2.02566e+06
lecco_prx,die_area_um2,2.16e+06
lecco_prx,excepted_endpoints,8386
lecco_prx,exceptions,18
lecco_prx,hold_slack_ns,0.069914
lecco_prx,max_delays_ns,44.696
lecco_prx,period_ns,7.348
lecco_prx,power_mw,11.6891
lecco_prx,setup_slack_ns,1.14216
lecco_prx,synth_cells,15079
lecco_prx,timed_endpoints,24587
lecco_prx,wire_length_um,1.87891e+06
lecco_prx_155,bench_bytes_per_us,278.7
lecco_prx_155,bench_cmt_latency,14
lecco_prx_155,bench_cmt_latency_phase0,12
lecco_prx_155,bench_cmt_latency_phase1,12
lecco_prx_155,bench_cmt_latency_phase2,14
lecco_prx_155,bench_cmt_latency_phase3,14
lecco_prx_155,bench_frames_per_us,1.548
lecco_prx_155,bench_key_interval,3
lecco_prx_155,bench_key_interval_skip,4
lecco_prx_155,bench_pause_us,23.86
lecco_prx_155,bench_workload_ns,969001
lecco_prx_155,cell_area_um2,417089
lecco_prx_155,core_area_um2,2.02566e+06
lecco_prx_155,die_area_um2,2.16e+06
lecco_prx_155,excepted_endpoints,8386
lecco_prx_155,exceptions,18
lecco_prx_155,hold_slack_ns,0.069914
lecco_prx_155,max_delays_ns,42.86
lecco_prx_155,period_ns,6.43
lecco_prx_155,power_mw,12.7823
lecco_prx_155,setup_slack_ns,0.224163
lecco_prx_155,synth_cells,15079
lecco_prx_155,timed_endpoints,24587
lecco_prx_155,wire_length_um,1.87891e+06
lecco_prx_q512,bench_bytes_per_us,279.9
lecco_prx_q512,bench_cmt_latency,14
lecco_prx_q512,bench_cmt_latency_phase0,13
lecco_prx_q512,bench_cmt_latency_phase1,13
lecco_prx_q512,bench_cmt_latency_phase2,14
lecco_prx_q512,bench_cmt_latency_phase3,14
lecco_prx_q512,bench_frames_per_us,1.387
lecco_prx_q512,bench_key_interval,3
lecco_prx_q512,bench_key_interval_skip,3
lecco_prx_q512,bench_pause_us,47.74
lecco_prx_q512,bench_workload_ns,1.08149e+06
lecco_prx_q512,cell_area_um2,460589
lecco_prx_q512,core_area_um2,2.83839e+06
lecco_prx_q512,die_area_um2,2.99694e+06
lecco_prx_q512,excepted_endpoints,9638
lecco_prx_q512,exceptions,20
lecco_prx_q512,hold_slack_ns,0.075342
lecco_prx_q512,max_delays_ns,44.696
lecco_prx_q512,multicycles,3
lecco_prx_q512,period_ns,7.348
lecco_prx_q512,power_mw,12.0815
lecco_prx_q512,setup_slack_ns,1.02806
lecco_prx_q512,synth_cells,15897
lecco_prx_q512,timed_endpoints,27225
lecco_prx_q512,wire_length_um,2.1116e+06
