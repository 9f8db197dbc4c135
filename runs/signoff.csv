name,figure,value
fdb_central,bench_cycles,12365
fdb_central,bench_latency_cycles,9
fdb_central,bench_latency_spread_cycles,0
fdb_central,bench_lookup_rate_mlps,1210.9
fdb_central,bench_parity_repair_slots,2818
fdb_central,cell_area_um2,4263.31
fdb_central,core_area_um2,21608.3
fdb_central,die_area_um2,22343.3
fdb_central,excepted_endpoints,0
fdb_central,exceptions,2
fdb_central,hold_slack_ns,-0.011766
fdb_central,period_ns,0.8
fdb_central,power_mw,83.9964
fdb_central,setup_slack_ns,-0.007426
fdb_central,synth_cells,27799
fdb_central,timed_endpoints,19864
fdb_central,wire_length_um,270419
fdb_replica,bench_cycles,12365
fdb_replica,bench_latency_cycles,9
fdb_replica,bench_latency_spread_cycles,0
fdb_replica,bench_lookup_rate_mlps,1210.9
fdb_replica,bench_parity_repair_slots,2818
fdb_replica,cell_area_um2,3159.27
fdb_replica,core_area_um2,19072.8
fdb_replica,die_area_um2,19675.2
fdb_replica,excepted_endpoints,0
fdb_replica,exceptions,2
fdb_replica,hold_slack_ns,-0.017724
fdb_replica,period_ns,0.8
fdb_replica,power_mw,81.7933
fdb_replica,setup_slack_ns,-0.003091
fdb_replica,synth_cells,13181
fdb_replica,timed_endpoints,17376
fdb_replica,wire_length_um,185576
fdb_top,bench_cycles,12365
fdb_top,bench_latency_cycles,9
fdb_top,bench_latency_spread_cycles,0
fdb_top,bench_lookup_rate_mlps,1210.9
fdb_top,bench_parity_repair_slots,2818
fdb_top,cell_area_um2,1324.86
fdb_top,core_area_um2,127614
fdb_top,die_area_um2,128400
fdb_top,excepted_endpoints,792
fdb_top,exceptions,24
fdb_top,hold_slack_ns,-0.027193
fdb_top,max_delays_ns,5.8
fdb_top,period_ns,0.8
fdb_top,power_mw,422.165
fdb_top,setup_slack_ns,-0.294915
fdb_top,synth_cells,5132
fdb_top,timed_endpoints,9746
fdb_top,wire_length_um,315571
