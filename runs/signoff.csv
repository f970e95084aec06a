name,figure,value
iwe,bench_read_latency_cycles,9
iwe,bench_tx_gbps,230.4
iwe,cell_area_um2,12770.6
iwe,core_area_um2,41887.8
iwe,die_area_um2,42830.2
iwe,excepted_endpoints,33628
iwe,exceptions,17
iwe,hold_slack_ns,0.00439
iwe,max_delays_ns,11.111
iwe,period_ns,1.111
iwe,power_mw,105.95
iwe,setup_slack_ns,0.009704
iwe,synth_cells,87719
iwe,timed_endpoints,76175
iwe,wire_length_um,758706
