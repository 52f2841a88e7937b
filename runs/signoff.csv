name,figure,value
pcr,bench_cycles,5515
pcr,bench_ingest_events_per_cycle,4
pcr,bench_report_cycles_max,334
pcr,bench_update_lanes,4
pcr,bench_workload_end_ns,89428
pcr,bench_workload_start_ns,15883
pcr,cell_area_um2,348126
pcr,core_area_um2,4.3735e+06
pcr,die_area_um2,4.46423e+06
pcr,excepted_endpoints,306
pcr,exceptions,24
pcr,hold_slack_ns,0.083439
pcr,ingest_per_lane,1
pcr,max_delays_ns,18
pcr,period_ns,13.333
pcr,power_mw,84.1289
pcr,setup_slack_ns,0.983537
pcr,synth_cells,26468
pcr,timed_endpoints,30017
pcr,wire_length_um,1.81628e+06
pcr90,bench_cycles,6220
pcr90,bench_ingest_events_per_cycle,4
pcr90,bench_report_cycles_max,334
pcr90,bench_update_lanes,4
pcr90,bench_workload_end_ns,82548
pcr90,bench_workload_start_ns,13433
pcr90,cell_area_um2,363889
pcr90,core_area_um2,4.3735e+06
pcr90,die_area_um2,4.46423e+06
pcr90,excepted_endpoints,306
pcr90,exceptions,24
pcr90,hold_slack_ns,0.097683
pcr90,ingest_mevents_per_s,360
pcr90,ingest_per_lane,1
pcr90,max_delays_ns,17
pcr90,period_ns,11.111
pcr90,power_mw,93.4869
pcr90,setup_slack_ns,0.776284
pcr90,synth_cells,28320
pcr90,timed_endpoints,30125
pcr90,wire_length_um,1.86405e+06
pcr_eco,bench_cycles,5515
pcr_eco,bench_ingest_events_per_cycle,4
pcr_eco,bench_report_cycles_max,334
pcr_eco,bench_update_lanes,4
pcr_eco,bench_workload_end_ns,89428
pcr_eco,bench_workload_start_ns,15883
pcr_eco,cell_area_um2,349079
pcr_eco,core_area_um2,4.3735e+06
pcr_eco,die_area_um2,4.46423e+06
pcr_eco,excepted_endpoints,306
pcr_eco,exceptions,24
pcr_eco,hold_slack_ns,0.081847
pcr_eco,ingest_per_lane,1
pcr_eco,max_delays_ns,18
pcr_eco,period_ns,13.333
pcr_eco,power_mw,84.2378
pcr_eco,setup_slack_ns,0.973667
pcr_eco,synth_cells,27002
pcr_eco,timed_endpoints,30125
pcr_eco,wire_length_um,1.84819e+06
pcr_fix,bench_cycles,5515
pcr_fix,bench_ingest_events_per_cycle,4
pcr_fix,bench_report_cycles_max,334
pcr_fix,bench_update_lanes,4
pcr_fix,bench_workload_end_ns,89428
pcr_fix,bench_workload_start_ns,15883
pcr_fix,cell_area_um2,361144
pcr_fix,core_area_um2,4.3735e+06
pcr_fix,die_area_um2,4.46423e+06
pcr_fix,excepted_endpoints,306
pcr_fix,exceptions,24
pcr_fix,hold_slack_ns,0.1134
pcr_fix,ingest_per_lane,1
pcr_fix,max_delays_ns,18
pcr_fix,period_ns,13.333
pcr_fix,power_mw,84.613
pcr_fix,setup_slack_ns,1.25785
pcr_fix,synth_cells,26557
pcr_fix,timed_endpoints,30187
pcr_fix,wire_length_um,1.83188e+06
pcr_metal,bench_cycles,5515
pcr_metal,bench_ingest_events_per_cycle,4
pcr_metal,bench_report_cycles_max,334
pcr_metal,bench_update_lanes,4
pcr_metal,bench_workload_end_ns,89428
pcr_metal,bench_workload_start_ns,15883
pcr_metal,cell_area_um2,359988
pcr_metal,core_area_um2,4.3735e+06
pcr_metal,die_area_um2,4.46423e+06
pcr_metal,excepted_endpoints,306
pcr_metal,exceptions,24
pcr_metal,hold_slack_ns,0.093041
pcr_metal,ingest_per_lane,1
pcr_metal,max_delays_ns,18
pcr_metal,period_ns,13.333
pcr_metal,power_mw,84.4192
pcr_metal,setup_slack_ns,0.869218
pcr_metal,synth_cells,44043
pcr_metal,timed_endpoints,30167
pcr_metal,wire_length_um,1.86839e+06
pcr_spare,bench_cycles,5515
pcr_spare,bench_ingest_events_per_cycle,4
pcr_spare,bench_report_cycles_max,334
pcr_spare,bench_update_lanes,4
pcr_spare,bench_workload_end_ns,89428
pcr_spare,bench_workload_start_ns,15883
pcr_spare,cell_area_um2,359988
pcr_spare,core_area_um2,4.3735e+06
pcr_spare,die_area_um2,4.46423e+06
pcr_spare,excepted_endpoints,306
pcr_spare,exceptions,24
pcr_spare,hold_slack_ns,0.095097
pcr_spare,ingest_per_lane,1
pcr_spare,max_delays_ns,18
pcr_spare,period_ns,13.333
pcr_spare,power_mw,84.3679
pcr_spare,setup_slack_ns,0.883952
pcr_spare,synth_cells,26320
pcr_spare,timed_endpoints,30125
pcr_spare,wire_length_um,1.84318e+06
