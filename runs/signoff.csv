name,figure,value
orford_txg,bench_cycles_per_block,5.011
orford_txg,cell_area_um2,8752.3
orford_txg,core_area_um2,38064.7
orford_txg,die_area_um2,40157.3
orford_txg,excepted_endpoints,300
orford_txg,exceptions,8
orford_txg,hold_slack_ns,0.010108
orford_txg,max_delays_ns,10.909
orford_txg,period_ns,0.909
orford_txg,power_mw,113.883
orford_txg,setup_slack_ns,0.04138
orford_txg,synth_cells,46817
orford_txg,timed_endpoints,44454
orford_txg,wire_length_um,563649
