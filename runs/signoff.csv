name,figure,value
ppe_engine,bench_header_interval_cycles,2.43
ppe_engine,cell_area_um2,4669.52
ppe_engine,core_area_um2,20323.4
ppe_engine,die_area_um2,20943.9
ppe_engine,excepted_endpoints,0
ppe_engine,exceptions,2
ppe_engine,hold_slack_ns,0.003523
ppe_engine,period_ns,1.12
ppe_engine,power_mw,24.5855
ppe_engine,setup_slack_ns,0.012368
ppe_engine,synth_cells,22354
ppe_engine,timed_endpoints,30210
ppe_engine,wire_length_um,284316
