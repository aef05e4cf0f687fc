name,figure,value
lecco_prx,bench_bytes_per_us,279.6
lecco_prx,bench_cmt_latency,14
lecco_prx,bench_cmt_latency_phase0,13
lecco_prx,bench_cmt_latency_phase1,13
lecco_prx,bench_cmt_latency_phase2,14
lecco_prx,bench_cmt_latency_phase3,14
lecco_prx,bench_frames_per_us,1.461
lecco_prx,bench_key_interval,3
lecco_prx,bench_key_interval_skip,4
lecco_prx,bench_workload_ns,1.02665e+06
lecco_prx,cell_area_um2,418081
lecco_prx,core_area_um2,2.02566e+06
lecco_prx,die_area_um2,2.16e+06
lecco_prx,excepted_endpoints,8262
lecco_prx,exceptions,18
lecco_prx,hold_slack_ns,0.064534
lecco_prx,max_delays_ns,44.696
lecco_prx,period_ns,7.348
lecco_prx,power_mw,15.6663
lecco_prx,setup_slack_ns,0.705465
lecco_prx,synth_cells,14914
lecco_prx,timed_endpoints,24319
lecco_prx,wire_length_um,1.7199e+06
lecco_prx_eco,bench_bytes_per_us,280.1
lecco_prx_eco,bench_cmt_latency,14
lecco_prx_eco,bench_cmt_latency_phase0,13
lecco_prx_eco,bench_cmt_latency_phase1,13
lecco_prx_eco,bench_cmt_latency_phase2,14
lecco_prx_eco,bench_cmt_latency_phase3,14
lecco_prx_eco,bench_frames_per_us,1.332
lecco_prx_eco,bench_key_interval,3
lecco_prx_eco,bench_key_interval_skip,4
lecco_prx_eco,bench_workload_ns,1.12629e+06
lecco_prx_eco,cell_area_um2,420516
lecco_prx_eco,core_area_um2,2.02566e+06
lecco_prx_eco,die_area_um2,2.16e+06
lecco_prx_eco,excepted_endpoints,8282
lecco_prx_eco,exceptions,18
lecco_prx_eco,hold_slack_ns,0.065779
lecco_prx_eco,max_delays_ns,44.696
lecco_prx_eco,period_ns,7.348
lecco_prx_eco,power_mw,15.6413
lecco_prx_eco,setup_slack_ns,0.615898
lecco_prx_eco,synth_cells,15035
lecco_prx_eco,timed_endpoints,24381
lecco_prx_eco,wire_length_um,1.76605e+06
