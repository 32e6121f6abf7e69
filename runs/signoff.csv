name,figure,value
cfr_engine,bench_latency_cycles,952
cfr_engine,bench_samples_per_cycle,2
cfr_engine,cell_area_um2,6130.29
cfr_engine,core_area_um2,14077.5
cfr_engine,die_area_um2,14331.9
cfr_engine,excepted_endpoints,0
cfr_engine,exceptions,4
cfr_engine,hold_slack_ns,0.00379
cfr_engine,period_ns,0.941
cfr_engine,power_mw,15.5671
cfr_engine,setup_slack_ns,0.02724
cfr_engine,synth_cells,44676
cfr_engine,timed_endpoints,22670
cfr_engine,wire_length_um,175300
cfr_engine_revb,bench_latency_cycles,952
cfr_engine_revb,bench_samples_per_cycle,2
cfr_engine_revb,cell_area_um2,6118.22
cfr_engine_revb,core_area_um2,12949
cfr_engine_revb,die_area_um2,13190.9
cfr_engine_revb,excepted_endpoints,0
cfr_engine_revb,exceptions,4
cfr_engine_revb,hold_slack_ns,0.005014
cfr_engine_revb,period_ns,0.941
cfr_engine_revb,power_mw,15.5203
cfr_engine_revb,setup_slack_ns,0.030852
cfr_engine_revb,synth_cells,44676
cfr_engine_revb,timed_endpoints,22670
cfr_engine_revb,wire_length_um,170323
cfr_top,bench_latency_cycles,952
cfr_top,bench_samples_per_cycle,2
cfr_top,cell_area_um2,9274.83
cfr_top,core_area_um2,142670
cfr_top,die_area_um2,143908
cfr_top,excepted_endpoints,1780
cfr_top,exceptions,19
cfr_top,hold_slack_ns,0.004847
cfr_top,latency_spread_cycles,0
cfr_top,max_delays_ns,13.941
cfr_top,period_ns,0.941
cfr_top,power_mw,150.103
cfr_top,setup_slack_ns,0.002359
cfr_top,synth_cells,44134
cfr_top,timed_endpoints,57993
cfr_top,wire_length_um,559988
cfr_top_revb,bench_latency_cycles,952
cfr_top_revb,bench_samples_per_cycle,2
cfr_top_revb,cell_area_um2,9280.72
cfr_top_revb,core_area_um2,132499
cfr_top_revb,die_area_um2,133715
cfr_top_revb,excepted_endpoints,1780
cfr_top_revb,exceptions,19
cfr_top_revb,hold_slack_ns,0.004937
cfr_top_revb,latency_spread_cycles,0
cfr_top_revb,max_delays_ns,13.941
cfr_top_revb,period_ns,0.941
cfr_top_revb,power_mw,149.763
cfr_top_revb,setup_slack_ns,0.001288
cfr_top_revb,synth_cells,44134
cfr_top_revb,timed_endpoints,57993
cfr_top_revb,wire_length_um,555396
