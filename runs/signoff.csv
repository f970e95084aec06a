name,figure,value
iwe,bench_read_latency_cycles,9
iwe,bench_tx_gbps,230.4
iwe,cell_area_um2,12769.7
iwe,core_area_um2,41887.8
iwe,die_area_um2,42830.2
iwe,excepted_endpoints,33738
iwe,exceptions,17
iwe,hold_slack_ns,0.003855
iwe,max_delays_ns,11.111
iwe,period_ns,1.111
iwe,power_mw,105.946
iwe,setup_slack_ns,0.009637
iwe,synth_cells,87829
iwe,timed_endpoints,76187
iwe,wire_length_um,755526
