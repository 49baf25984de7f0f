name,figure,value
orford_txg,bench_cycles_per_block,6.992
orford_txg,cell_area_um2,8113.86
orford_txg,core_area_um2,36532.1
orford_txg,die_area_um2,38582.6
orford_txg,excepted_endpoints,300
orford_txg,exceptions,8
orford_txg,hold_slack_ns,0.005806
orford_txg,max_delays_ns,10.909
orford_txg,period_ns,0.909
orford_txg,power_mw,51.0695
orford_txg,setup_slack_ns,0.122771
orford_txg,synth_cells,44027
orford_txg,timed_endpoints,43598
orford_txg,wire_length_um,558823
orford_txg_1250,bench_cycles_per_block,6.992
orford_txg_1250,cell_area_um2,8113.86
orford_txg_1250,core_area_um2,36532.1
orford_txg_1250,die_area_um2,38582.6
orford_txg_1250,excepted_endpoints,300
orford_txg_1250,exceptions,8
orford_txg_1250,hold_slack_ns,0.005806
orford_txg_1250,max_delays_ns,10.8
orford_txg_1250,period_ns,0.8
orford_txg_1250,power_mw,53.0193
orford_txg_1250,setup_slack_ns,0.028524
orford_txg_1250,synth_cells,44027
orford_txg_1250,timed_endpoints,43598
orford_txg_1250,wire_length_um,558823
orford_txg_compact,bench_cycles_per_block,6.992
orford_txg_compact,cell_area_um2,8204.75
orford_txg_compact,core_area_um2,30716.4
orford_txg_compact,die_area_um2,32599
orford_txg_compact,excepted_endpoints,300
orford_txg_compact,exceptions,8
orford_txg_compact,hold_slack_ns,0.006062
orford_txg_compact,max_delays_ns,10.909
orford_txg_compact,period_ns,0.909
orford_txg_compact,power_mw,51.0774
orford_txg_compact,setup_slack_ns,0.128794
orford_txg_compact,synth_cells,44027
orford_txg_compact,timed_endpoints,43570
orford_txg_compact,wire_length_um,586461
orford_txg_compact_1250,bench_cycles_per_block,6.992
orford_txg_compact_1250,cell_area_um2,8204.75
orford_txg_compact_1250,core_area_um2,30716.4
orford_txg_compact_1250,die_area_um2,32599
orford_txg_compact_1250,excepted_endpoints,300
orford_txg_compact_1250,exceptions,8
orford_txg_compact_1250,hold_slack_ns,0.006062
orford_txg_compact_1250,max_delays_ns,10.8
orford_txg_compact_1250,period_ns,0.8
orford_txg_compact_1250,power_mw,53.0188
orford_txg_compact_1250,setup_slack_ns,0.033463
orford_txg_compact_1250,synth_cells,44027
orford_txg_compact_1250,timed_endpoints,43570
orford_txg_compact_1250,wire_length_um,586461
