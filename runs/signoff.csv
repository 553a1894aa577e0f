name,figure,value
rsc,bench_cycles,21579
rsc,bench_rx_gbps,239.99
rsc,cell_area_um2,11542.5
rsc,core_area_um2,30864.8
rsc,die_area_um2,32414.5
rsc,excepted_endpoints,680
rsc,exceptions,16
rsc,hold_slack_ns,0.000843
rsc,max_delays_ns,1
rsc,period_ns,1.0667
rsc,power_mw,116.867
rsc,setup_slack_ns,-0.006211
rsc,synth_cells,65872
rsc,timed_endpoints,56984
rsc,wire_length_um,548988
