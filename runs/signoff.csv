name,figure,value
pktbuf_slice,cell_area_um2,10155.6
pktbuf_slice,core_area_um2,43803.5
pktbuf_slice,die_area_um2,43803.5
pktbuf_slice,excepted_endpoints,0
pktbuf_slice,exceptions,2
pktbuf_slice,hold_slack_ns,0.004024
pktbuf_slice,period_ns,0.7407
pktbuf_slice,setup_slack_ns,0.050135
pktbuf_slice,synth_cells,51497
pktbuf_slice,timed_endpoints,66844
pktbuf_slice,wire_length_um,595120
