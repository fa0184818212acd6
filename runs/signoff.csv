name,figure,value
pktbuf,bench_credit_to_data_cycles,12
pktbuf,bench_cycles,4019
pktbuf,bench_throughput_pct,99.8
pktbuf,bench_window_end_ns,2241
pktbuf,bench_window_start_ns,761
pktbuf,cell_area_um2,17959
pktbuf,core_area_um2,122651
pktbuf,die_area_um2,303534
pktbuf,excepted_endpoints,308
pktbuf,exceptions,10
pktbuf,hold_slack_ns,0.005151
pktbuf,max_delays_ns,10.7407
pktbuf,period_ns,0.7407
pktbuf,power_mw,659.969
pktbuf,setup_slack_ns,0.010506
pktbuf,synth_cells,69775
pktbuf,timed_endpoints,105016
pktbuf,wire_length_um,3.03418e+06
pktbuf_slice,bench_credit_to_data_cycles,12
pktbuf_slice,bench_cycles,4019
pktbuf_slice,bench_throughput_pct,99.8
pktbuf_slice,bench_window_end_ns,2241
pktbuf_slice,bench_window_start_ns,761
pktbuf_slice,cell_area_um2,10169.5
pktbuf_slice,core_area_um2,43803.5
pktbuf_slice,die_area_um2,44645.8
pktbuf_slice,excepted_endpoints,0
pktbuf_slice,exceptions,2
pktbuf_slice,hold_slack_ns,0.006695
pktbuf_slice,period_ns,0.7407
pktbuf_slice,power_mw,124.978
pktbuf_slice,setup_slack_ns,0.083348
pktbuf_slice,synth_cells,51497
pktbuf_slice,timed_endpoints,66844
pktbuf_slice,wire_length_um,591721
