name,figure,value
rxeq_tile,bench_latency_cycles,13
rxeq_tile,bench_symbols_per_cycle,12
rxeq_tile,bench_workload_from_ns,52.217
rxeq_tile,bench_workload_to_ns,13332
rxeq_tile,cell_area_um2,2219.69
rxeq_tile,core_area_um2,3534.78
rxeq_tile,die_area_um2,3796.28
rxeq_tile,excepted_endpoints,0
rxeq_tile,exceptions,2
rxeq_tile,hold_slack_ns,0.007577
rxeq_tile,period_ns,1.111
rxeq_tile,power_mw,5.53713
rxeq_tile,setup_slack_ns,0.156229
rxeq_tile,synth_cells,15822
rxeq_tile,timed_endpoints,5588
rxeq_tile,wire_length_um,55020.1
rxeq_top,bench_latency_cycles,13
rxeq_top,bench_symbols_per_cycle,12
rxeq_top,bench_workload_from_ns,52.217
rxeq_top,bench_workload_to_ns,13332
rxeq_top,cell_area_um2,7369.99
rxeq_top,core_area_um2,66226.2
rxeq_top,die_area_um2,67957.6
rxeq_top,excepted_endpoints,2484
rxeq_top,exceptions,14
rxeq_top,hold_slack_ns,0.013584
rxeq_top,max_delays_ns,11.111
rxeq_top,period_ns,1.111
rxeq_top,power_mw,86.7316
rxeq_top,setup_slack_ns,0.025238
rxeq_top,synth_cells,54502
rxeq_top,timed_endpoints,25186
rxeq_top,wire_length_um,692541
