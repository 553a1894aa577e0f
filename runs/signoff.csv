name,figure,value
rsc,bench_cycles,21579
rsc,bench_r24_burst_frames,4
rsc,bench_rx_gbps,239.99
rsc,cell_area_um2,11335.8
rsc,core_area_um2,30864.8
rsc,die_area_um2,32414.5
rsc,excepted_endpoints,680
rsc,exceptions,16
rsc,hold_slack_ns,0.006205
rsc,max_delays_ns,1
rsc,period_ns,1.0667
rsc,power_mw,117.578
rsc,setup_slack_ns,0.009976
rsc,synth_cells,65638
rsc,timed_endpoints,57048
rsc,wire_length_um,571642
