name,figure,value
dcal,bench_cycles,4096
dcal,bench_latency_cycles,10
dcal,bench_samples_per_cycle,4
dcal,bench_stream_end_ns,19474
dcal,bench_stream_start_ns,10349
dcal,cell_area_um2,7215.89
dcal,core_area_um2,20123.9
dcal,die_area_um2,21427.5
dcal,excepted_endpoints,722
dcal,exceptions,18
dcal,hold_slack_ns,0.00372
dcal,latency_spread_cycles,0
dcal,max_delays_ns,1
dcal,multicycles,-1
dcal,period_ns,1
dcal,power_mw,67.0267
dcal,setup_slack_ns,0.000766
dcal,synth_cells,43920
dcal,timed_endpoints,23104
dcal,wire_length_um,296720
