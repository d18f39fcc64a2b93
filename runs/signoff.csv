name,figure,value
ppe_cluster,bench_header_interval_cycles,2.69
ppe_cluster,cell_area_um2,5826.59
ppe_cluster,core_area_um2,252336
ppe_cluster,die_area_um2,254552
ppe_cluster,excepted_endpoints,644
ppe_cluster,exceptions,12
ppe_cluster,hold_slack_ns,-0.061084
ppe_cluster,max_delays_ns,1.12
ppe_cluster,period_ns,1.12
ppe_cluster,power_mw,225.246
ppe_cluster,setup_slack_ns,-0.00152
ppe_cluster,synth_cells,19069
ppe_cluster,timed_endpoints,39699
ppe_cluster,wire_length_um,2.38389e+06
ppe_engine,bench_header_interval_cycles,2.69
ppe_engine,cell_area_um2,4675.37
ppe_engine,core_area_um2,20323.4
ppe_engine,die_area_um2,20943.9
ppe_engine,excepted_endpoints,0
ppe_engine,exceptions,1
ppe_engine,hold_slack_ns,0.010014
ppe_engine,period_ns,1.12
ppe_engine,power_mw,25.763
ppe_engine,setup_slack_ns,0.009822
ppe_engine,synth_cells,22354
ppe_engine,timed_endpoints,37311
ppe_engine,wire_length_um,284362
ppe_engine_b,bench_header_interval_cycles,2.71
ppe_engine_b,bench_result_latency_cycles,684.86
ppe_engine_b,bench_result_latency_max_cycles,761
ppe_engine_b,cell_area_um2,4674.07
ppe_engine_b,core_area_um2,20323.4
ppe_engine_b,die_area_um2,20943.9
ppe_engine_b,eco_cells_added_or_moved,140
ppe_engine_b,excepted_endpoints,0
ppe_engine_b,exceptions,1
ppe_engine_b,hold_slack_ns,0.010014
ppe_engine_b,period_ns,1.12
ppe_engine_b,power_mw,25.786
ppe_engine_b,setup_slack_ns,0.009562
ppe_engine_b,synth_cells,22388
ppe_engine_b,timed_endpoints,37311
ppe_engine_b,wire_length_um,289097
