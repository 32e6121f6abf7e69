name,figure,value
cfr_engine,bench_latency_cycles,952
cfr_engine,bench_samples_per_cycle,2
cfr_engine,cell_area_um2,6121.22
cfr_engine,core_area_um2,14047.8
cfr_engine,die_area_um2,14331.9
cfr_engine,excepted_endpoints,0
cfr_engine,exceptions,4
cfr_engine,hold_slack_ns,0.005134
cfr_engine,period_ns,0.941
cfr_engine,power_mw,15.5407
cfr_engine,setup_slack_ns,0.025359
cfr_engine,synth_cells,44655
cfr_engine,timed_endpoints,22666
cfr_engine,wire_length_um,174983
