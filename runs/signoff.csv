name,figure,value
hdb_partition,bench_lookup_latency_cycles,10
hdb_partition,bench_steps_per_kcycle,404
hdb_partition,cell_area_um2,436394
hdb_partition,core_area_um2,1.15233e+06
hdb_partition,die_area_um2,1.18111e+06
hdb_partition,excepted_endpoints,2516
hdb_partition,exceptions,19
hdb_partition,hold_slack_ns,0.017756
hdb_partition,max_delays_ns,4
hdb_partition,period_ns,6.25
hdb_partition,power_mw,34.9773
hdb_partition,setup_slack_ns,-0.907932
hdb_partition,synth_cells,18092
hdb_partition,timed_endpoints,18687
hdb_partition,wire_length_um,2.29347e+06
padma_hdb,bench_lookup_latency_cycles,10
padma_hdb,bench_steps_per_kcycle,404
padma_hdb,cell_area_um2,797763
padma_hdb,core_area_um2,5.36907e+06
padma_hdb,die_area_um2,6.71688e+06
padma_hdb,excepted_endpoints,154
padma_hdb,exceptions,20
padma_hdb,hold_slack_ns,0.013138
padma_hdb,max_delays_ns,4
padma_hdb,period_ns,6.25
padma_hdb,power_mw,174.141
padma_hdb,setup_slack_ns,0.119524
padma_hdb,synth_cells,31822
padma_hdb,timed_endpoints,35267
padma_hdb,wire_length_um,5.61284e+06
