name,figure,value
rsc,bench_cycles,21579
rsc,bench_r24_burst_frames,5
rsc,bench_rx_gbps,239.99
rsc,cell_area_um2,11429.5
rsc,core_area_um2,30864.8
rsc,die_area_um2,32414.5
rsc,excepted_endpoints,682
rsc,exceptions,18
rsc,hold_slack_ns,0.006255
rsc,max_delays_ns,1
rsc,period_ns,1.0667
rsc,power_mw,117.811
rsc,setup_slack_ns,0.00152
rsc,synth_cells,67003
rsc,timed_endpoints,58168
rsc,wire_length_um,581082
rsc4,bench_cycles,21579
rsc4,bench_r24_burst_frames,5
rsc4,bench_rx_gbps,239.99
rsc4,cell_area_um2,11805
rsc4,core_area_um2,34631.8
rsc4,die_area_um2,36272.2
rsc4,excepted_endpoints,682
rsc4,exceptions,18
rsc4,hold_slack_ns,0.005556
rsc4,max_delays_ns,1
rsc4,period_ns,1.0667
rsc4,power_mw,129.399
rsc4,setup_slack_ns,0.012047
rsc4,synth_cells,69959
rsc4,timed_endpoints,60102
rsc4,wire_length_um,632637
