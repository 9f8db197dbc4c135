name,figure,value
fdb_central,bench_command_answer_cycles,105
fdb_central,bench_cycles,12608
fdb_central,bench_latency_cycles,9
fdb_central,bench_latency_spread_cycles,0
fdb_central,bench_lookup_rate_mlps,1210.9
fdb_central,bench_parity_repair_slots,2819
fdb_central,bench_refresh_repair_loaded_slots,165
fdb_central,cell_area_um2,4499.62
fdb_central,core_area_um2,21839.7
fdb_central,die_area_um2,22567.5
fdb_central,excepted_endpoints,0
fdb_central,exceptions,1
fdb_central,hold_slack_ns,0.006573
fdb_central,period_ns,0.8
fdb_central,power_mw,84.5994
fdb_central,setup_slack_ns,0.005217
fdb_central,synth_cells,28440
fdb_central,timed_endpoints,24953
fdb_central,wire_length_um,303245
fdb_replica,bench_command_answer_cycles,105
fdb_replica,bench_cycles,12608
fdb_replica,bench_latency_cycles,9
fdb_replica,bench_latency_spread_cycles,0
fdb_replica,bench_lookup_rate_mlps,1210.9
fdb_replica,bench_parity_repair_slots,2819
fdb_replica,bench_refresh_repair_loaded_slots,165
fdb_replica,cell_area_um2,3192.35
fdb_replica,core_area_um2,19072.8
fdb_replica,die_area_um2,19675.2
fdb_replica,excepted_endpoints,0
fdb_replica,exceptions,1
fdb_replica,hold_slack_ns,0.008
fdb_replica,period_ns,0.8
fdb_replica,power_mw,81.7665
fdb_replica,setup_slack_ns,0.004746
fdb_replica,synth_cells,13181
fdb_replica,timed_endpoints,21261
fdb_replica,wire_length_um,191822
fdb_top,bench_command_answer_cycles,105
fdb_top,bench_cycles,12608
fdb_top,bench_latency_cycles,9
fdb_top,bench_latency_spread_cycles,0
fdb_top,bench_lookup_rate_mlps,1210.9
fdb_top,bench_parity_repair_slots,2819
fdb_top,bench_refresh_repair_loaded_slots,165
fdb_top,cell_area_um2,1689.46
fdb_top,core_area_um2,127853
fdb_top,die_area_um2,128641
fdb_top,excepted_endpoints,6084
fdb_top,exceptions,25
fdb_top,hold_slack_ns,0.006978
fdb_top,max_delays_ns,15.8
fdb_top,period_ns,0.8
fdb_top,power_mw,424.236
fdb_top,setup_slack_ns,0.006334
fdb_top,synth_cells,5174
fdb_top,timed_endpoints,11514
fdb_top,wire_length_um,312023
