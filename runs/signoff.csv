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
huambo_rbf-ctx_clear,bench_latency_cycles,285
huambo_rbf-ctx_clear,bench_steady_end_ns,18390.8
huambo_rbf-ctx_clear,bench_steady_start_ns,3987.3
huambo_rbf-ctx_clear,bench_update_interval_cycles,286
huambo_rbf-ctx_clear,cell_area_um2,14396.2
huambo_rbf-ctx_clear,core_area_um2,35091.1
huambo_rbf-ctx_clear,die_area_um2,35928
huambo_rbf-ctx_clear,excepted_endpoints,1688
huambo_rbf-ctx_clear,exceptions,15
huambo_rbf-ctx_clear,hold_slack_ns,0.00759
huambo_rbf-ctx_clear,latency_spread_cycles,0
huambo_rbf-ctx_clear,max_delays_ns,11.0173
huambo_rbf-ctx_clear,period_ns,1.01725
huambo_rbf-ctx_clear,power_mw,28.3463
huambo_rbf-ctx_clear,setup_slack_ns,0.015587
huambo_rbf-ctx_clear,synth_cells,83258
huambo_rbf-ctx_clear,timed_endpoints,47608
huambo_rbf-ctx_clear,wire_length_um,762617
