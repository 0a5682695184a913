name,figure,value
frt,bench_rx_cycles_per_flit,4
frt,bench_tx_cycles_per_flit,4
frt,cell_area_um2,17240.4
frt,core_area_um2,50220.5
frt,die_area_um2,51531.6
frt,excepted_endpoints,278
frt,exceptions,43
frt,hold_slack_ns,0.000407
frt,max_delays_ns,1
frt,period_ns,1
frt,power_mw,244.445
frt,setup_slack_ns,0.001056
frt,synth_cells,98262
frt,timed_endpoints,81526
frt,wire_length_um,1.34673e+06
