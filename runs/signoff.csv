name,figure,value
huambo_rbf,bench_latency_cycles,285
huambo_rbf,bench_steady_end_ns,18390.8
huambo_rbf,bench_steady_start_ns,3987.3
huambo_rbf,bench_update_interval_cycles,286
huambo_rbf,cell_area_um2,14387.6
huambo_rbf,core_area_um2,35091.1
huambo_rbf,die_area_um2,35928
huambo_rbf,excepted_endpoints,1685
huambo_rbf,exceptions,15
huambo_rbf,hold_slack_ns,0.007423
huambo_rbf,latency_spread_cycles,0
huambo_rbf,max_delays_ns,11.0173
huambo_rbf,period_ns,1.01725
huambo_rbf,power_mw,28.3372
huambo_rbf,setup_slack_ns,0.015756
huambo_rbf,synth_cells,83093
huambo_rbf,timed_endpoints,47596
huambo_rbf,wire_length_um,759594
