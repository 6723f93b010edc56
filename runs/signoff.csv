name,figure,value
prc_partition,bench_bins_per_kcycle,3000
prc_partition,bench_lanes,12
prc_partition,bench_latency_cycles,13
prc_partition,bench_set_cycles,34100
prc_partition,cell_area_um2,5480.97
prc_partition,core_area_um2,22136.8
prc_partition,die_area_um2,22790
prc_partition,excepted_endpoints,0
prc_partition,exceptions,4
prc_partition,hold_slack_ns,0.004282
prc_partition,period_ns,0.709
prc_partition,power_mw,65.0355
prc_partition,setup_slack_ns,0.01827
prc_partition,synth_cells,34098
prc_partition,timed_endpoints,33338
prc_partition,wire_length_um,267751
