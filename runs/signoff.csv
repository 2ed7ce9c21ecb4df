name,figure,value
pangani_wpc,bench_latency_cycles,6
pangani_wpc,bench_throughput_gbps,4
pangani_wpc,cell_area_um2,7138.32
pangani_wpc,core_area_um2,20831.9
pangani_wpc,die_area_um2,22175.6
pangani_wpc,excepted_endpoints,10010
pangani_wpc,exceptions,14
pangani_wpc,hold_slack_ns,0.008251
pangani_wpc,max_delays_ns,27.6775
pangani_wpc,period_ns,1
pangani_wpc,power_mw,80.997
pangani_wpc,setup_slack_ns,0.016841
pangani_wpc,synth_cells,48691
pangani_wpc,timed_endpoints,24466
pangani_wpc,wire_length_um,354711
pangani_wpc_1100,bench_latency_cycles,6
pangani_wpc_1100,bench_throughput_gbps,4.4
pangani_wpc_1100,cell_area_um2,7304.51
pangani_wpc_1100,core_area_um2,20831.9
pangani_wpc_1100,die_area_um2,22175.6
pangani_wpc_1100,excepted_endpoints,11322
pangani_wpc_1100,exceptions,15
pangani_wpc_1100,hold_slack_ns,0.008346
pangani_wpc_1100,max_delays_ns,28.6689
pangani_wpc_1100,period_ns,0.909
pangani_wpc_1100,power_mw,89.1917
pangani_wpc_1100,setup_slack_ns,0.005104
pangani_wpc_1100,synth_cells,48691
pangani_wpc_1100,timed_endpoints,24466
pangani_wpc_1100,wire_length_um,355697
