name,figure,value
hdb_partition,bench_lookup_latency_cycles,10
hdb_partition,bench_steps_per_kcycle,408
hdb_partition,bench_steps_per_kcycle_full_link,442
hdb_partition,cell_area_um2,468413
hdb_partition,core_area_um2,1.15233e+06
hdb_partition,die_area_um2,1.18111e+06
hdb_partition,excepted_endpoints,1698
hdb_partition,exceptions,20
hdb_partition,hold_slack_ns,0.059365
hdb_partition,max_delays_ns,4
hdb_partition,multicycles,3
hdb_partition,period_ns,6.25
hdb_partition,power_mw,40.3525
hdb_partition,setup_slack_ns,0.028519
hdb_partition,synth_cells,18839
hdb_partition,timed_endpoints,23000
hdb_partition,wire_length_um,2.47253e+06
padma_hdb,bench_lookup_latency_cycles,10
padma_hdb,bench_steps_per_kcycle,408
padma_hdb,bench_steps_per_kcycle_full_link,442
padma_hdb,cell_area_um2,840568
padma_hdb,core_area_um2,5.37228e+06
padma_hdb,die_area_um2,6.72016e+06
padma_hdb,excepted_endpoints,156
padma_hdb,exceptions,19
padma_hdb,hold_slack_ns,0.053657
padma_hdb,max_delays_ns,4
padma_hdb,period_ns,6.25
padma_hdb,power_mw,197.932
padma_hdb,setup_slack_ns,0.106636
padma_hdb,synth_cells,35232
padma_hdb,timed_endpoints,41630
padma_hdb,wire_length_um,5.87973e+06
