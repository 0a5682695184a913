name,figure,value
frt,bench_rx_cycles_per_flit,4
frt,bench_tx_cycles_per_flit,4
frt,cell_area_um2,17177.8
frt,core_area_um2,50220.5
frt,die_area_um2,51531.6
frt,excepted_endpoints,278
frt,exceptions,43
frt,hold_slack_ns,-0.010336
frt,max_delays_ns,1
frt,period_ns,1
frt,power_mw,243.772
frt,setup_slack_ns,0.004143
frt,synth_cells,98363
frt,timed_endpoints,81524
frt,wire_length_um,1.33774e+06
