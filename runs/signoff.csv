name,figure,value
orford_txg,bench_cycles_per_block,6.989
orford_txg,cell_area_um2,7848.01
orford_txg,core_area_um2,36532.1
orford_txg,die_area_um2,38582.6
orford_txg,excepted_endpoints,300
orford_txg,exceptions,8
orford_txg,hold_slack_ns,0.005951
orford_txg,max_delays_ns,10.909
orford_txg,period_ns,0.909
orford_txg,power_mw,49.5672
orford_txg,setup_slack_ns,0.0833
orford_txg,synth_cells,43581
orford_txg,timed_endpoints,42186
orford_txg,wire_length_um,515114
orford_txg_1250,bench_cycles_per_block,6.989
orford_txg_1250,cell_area_um2,7848.01
orford_txg_1250,core_area_um2,36532.1
orford_txg_1250,die_area_um2,38582.6
orford_txg_1250,excepted_endpoints,300
orford_txg_1250,exceptions,8
orford_txg_1250,hold_slack_ns,0.005951
orford_txg_1250,max_delays_ns,10.8
orford_txg_1250,period_ns,0.8
orford_txg_1250,power_mw,51.2083
orford_txg_1250,setup_slack_ns,0.0343
orford_txg_1250,synth_cells,43581
orford_txg_1250,timed_endpoints,42186
orford_txg_1250,wire_length_um,515114
