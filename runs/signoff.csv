name,figure,value
halimede_prc,bench_bins_per_kcycle,3000
halimede_prc,bench_lanes,12
halimede_prc,bench_latency_cycles,13
halimede_prc,bench_set_cycles,34100
halimede_prc,bins_per_kcycle_per_lane,250
halimede_prc,cell_area_um2,10187.4
halimede_prc,core_area_um2,42665.7
halimede_prc,die_area_um2,138396
halimede_prc,excepted_endpoints,3340
halimede_prc,exceptions,20
halimede_prc,hold_slack_ns,0.00104
halimede_prc,latency_spread_cycles,0
halimede_prc,max_delays_ns,10.709
halimede_prc,period_ns,0.709
halimede_prc,power_mw,237.013
halimede_prc,setup_slack_ns,0.027963
halimede_prc,synth_cells,46517
halimede_prc,timed_endpoints,102929
halimede_prc,wire_length_um,861850
prc_partition,bench_bins_per_kcycle,3000
prc_partition,bench_lanes,12
prc_partition,bench_latency_cycles,13
prc_partition,bench_set_cycles,34100
prc_partition,cell_area_um2,5453.63
prc_partition,core_area_um2,22136.8
prc_partition,die_area_um2,22790
prc_partition,excepted_endpoints,0
prc_partition,exceptions,4
prc_partition,hold_slack_ns,0.001582
prc_partition,period_ns,0.709
prc_partition,power_mw,45.0833
prc_partition,setup_slack_ns,0.020185
prc_partition,synth_cells,33882
prc_partition,timed_endpoints,33356
prc_partition,wire_length_um,267010
