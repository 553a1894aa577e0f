name,figure,value
rsc,bench_cycles,21579
rsc,bench_r24_burst_frames,5
rsc,bench_rx_gbps,239.99
rsc,cell_area_um2,11568.4
rsc,core_area_um2,30864.8
rsc,die_area_um2,32414.5
rsc,excepted_endpoints,682
rsc,exceptions,18
rsc,hold_slack_ns,0.006142
rsc,max_delays_ns,1
rsc,period_ns,1.0667
rsc,power_mw,117.621
rsc,setup_slack_ns,0.011603
rsc,synth_cells,67396
rsc,timed_endpoints,58164
rsc,wire_length_um,578236
