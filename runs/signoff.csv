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
rsc4,bench_cycles,21579
rsc4,bench_r24_burst_frames,5
rsc4,bench_rx_gbps,239.99
rsc4,cell_area_um2,11787.7
rsc4,core_area_um2,34631.8
rsc4,die_area_um2,36272.2
rsc4,excepted_endpoints,682
rsc4,exceptions,18
rsc4,hold_slack_ns,0.006049
rsc4,max_delays_ns,1
rsc4,period_ns,1.0667
rsc4,power_mw,129.083
rsc4,setup_slack_ns,-0.013194
rsc4,synth_cells,70417
rsc4,timed_endpoints,60098
rsc4,wire_length_um,625692
