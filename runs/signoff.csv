name,figure,value
orford_txg,bench_cycles_per_block,6.989
orford_txg,cell_area_um2,7606.2
orford_txg,core_area_um2,36532.1
orford_txg,die_area_um2,38582.6
orford_txg,excepted_endpoints,300
orford_txg,exceptions,8
orford_txg,hold_slack_ns,0.005895
orford_txg,max_delays_ns,10.909
orford_txg,period_ns,0.909
orford_txg,power_mw,48.9859
orford_txg,setup_slack_ns,0.087189
orford_txg,synth_cells,41735
orford_txg,timed_endpoints,41914
orford_txg,wire_length_um,518130
orford_txg-eco,bench_cycles_per_block,6.989
orford_txg-eco,cell_area_um2,7673.26
orford_txg-eco,core_area_um2,36532.1
orford_txg-eco,die_area_um2,38582.6
orford_txg-eco,excepted_endpoints,300
orford_txg-eco,exceptions,8
orford_txg-eco,hold_slack_ns,0.003423
orford_txg-eco,max_delays_ns,10.909
orford_txg-eco,period_ns,0.909
orford_txg-eco,power_mw,49.2924
orford_txg-eco,setup_slack_ns,0.087189
orford_txg-eco,synth_cells,41898
orford_txg-eco,timed_endpoints,41936
orford_txg-eco,wire_length_um,544549
