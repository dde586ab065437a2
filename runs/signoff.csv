name,figure,value
dcal,bench_cycles,4096
dcal,bench_latency_cycles,10
dcal,bench_samples_per_cycle,4
dcal,bench_stream_end_ns,19474
dcal,bench_stream_start_ns,10349
dcal,cell_area_um2,7194.46
dcal,core_area_um2,20123.9
dcal,die_area_um2,21427.5
dcal,excepted_endpoints,738
dcal,exceptions,19
dcal,hold_slack_ns,0.003728
dcal,latency_spread_cycles,0
dcal,max_delays_ns,1
dcal,multicycles,-1
dcal,period_ns,1
dcal,power_mw,67.1245
dcal,setup_slack_ns,0.000731
dcal,synth_cells,43920
dcal,timed_endpoints,23120
dcal,wire_length_um,297012
dcal_1100,bench_cycles,4096
dcal_1100,bench_latency_cycles,10
dcal_1100,bench_samples_per_cycle,4
dcal_1100,bench_stream_end_ns,18654
dcal_1100,bench_stream_start_ns,10345
dcal_1100,cell_area_um2,7192.43
dcal_1100,core_area_um2,20123.9
dcal_1100,die_area_um2,21427.5
dcal_1100,excepted_endpoints,742
dcal_1100,exceptions,19
dcal_1100,hold_slack_ns,0.003108
dcal_1100,latency_spread_cycles,0
dcal_1100,max_delays_ns,1.909
dcal_1100,multicycles,-1
dcal_1100,period_ns,0.909
dcal_1100,power_mw,73.3453
dcal_1100,setup_slack_ns,0.000952
dcal_1100,synth_cells,44468
dcal_1100,timed_endpoints,23154
dcal_1100,wire_length_um,305157
dcal_1100_eco1,bench_cycles,4096
dcal_1100_eco1,bench_latency_cycles,10
dcal_1100_eco1,bench_samples_per_cycle,4
dcal_1100_eco1,bench_stream_end_ns,18634
dcal_1100_eco1,bench_stream_start_ns,10361
dcal_1100_eco1,cell_area_um2,7196.34
dcal_1100_eco1,core_area_um2,20123.9
dcal_1100_eco1,die_area_um2,21427.5
dcal_1100_eco1,excepted_endpoints,742
dcal_1100_eco1,exceptions,19
dcal_1100_eco1,hold_slack_ns,0.003107
dcal_1100_eco1,latency_spread_cycles,0
dcal_1100_eco1,max_delays_ns,1.909
dcal_1100_eco1,multicycles,-1
dcal_1100_eco1,period_ns,0.909
dcal_1100_eco1,power_mw,73.6664
dcal_1100_eco1,setup_slack_ns,0.000952
dcal_1100_eco1,synth_cells,44520
dcal_1100_eco1,timed_endpoints,23170
dcal_1100_eco1,wire_length_um,305867
dcal_2to1,bench_cycles,4096
dcal_2to1,bench_latency_cycles,10
dcal_2to1,bench_samples_per_cycle,4
dcal_2to1,bench_stream_end_ns,19474
dcal_2to1,bench_stream_start_ns,10404
dcal_2to1,cell_area_um2,7317.8
dcal_2to1,core_area_um2,20174.1
dcal_2to1,die_area_um2,21499.1
dcal_2to1,excepted_endpoints,734
dcal_2to1,exceptions,19
dcal_2to1,hold_slack_ns,0.002128
dcal_2to1,latency_spread_cycles,0
dcal_2to1,max_delays_ns,1
dcal_2to1,multicycles,-1
dcal_2to1,period_ns,1
dcal_2to1,power_mw,61.8785
dcal_2to1,setup_slack_ns,0.001899
dcal_2to1,synth_cells,44796
dcal_2to1,timed_endpoints,23178
dcal_2to1,wire_length_um,311286
dcal_2to1_eco1,bench_cycles,4096
dcal_2to1_eco1,bench_latency_cycles,10
dcal_2to1_eco1,bench_samples_per_cycle,4
dcal_2to1_eco1,bench_stream_end_ns,19474
dcal_2to1_eco1,bench_stream_start_ns,10404
dcal_2to1_eco1,cell_area_um2,7317.8
dcal_2to1_eco1,core_area_um2,20174.1
dcal_2to1_eco1,die_area_um2,21499.1
dcal_2to1_eco1,excepted_endpoints,734
dcal_2to1_eco1,exceptions,19
dcal_2to1_eco1,hold_slack_ns,0.002128
dcal_2to1_eco1,latency_spread_cycles,0
dcal_2to1_eco1,max_delays_ns,1
dcal_2to1_eco1,multicycles,-1
dcal_2to1_eco1,period_ns,1
dcal_2to1_eco1,power_mw,61.8786
dcal_2to1_eco1,setup_slack_ns,0.001899
dcal_2to1_eco1,synth_cells,44794
dcal_2to1_eco1,timed_endpoints,23178
dcal_2to1_eco1,wire_length_um,311276
dcal_eco1,bench_cycles,4096
dcal_eco1,bench_latency_cycles,10
dcal_eco1,bench_samples_per_cycle,4
dcal_eco1,bench_stream_end_ns,19474
dcal_eco1,bench_stream_start_ns,10404
dcal_eco1,cell_area_um2,7202.46
dcal_eco1,core_area_um2,20123.9
dcal_eco1,die_area_um2,21427.5
dcal_eco1,excepted_endpoints,738
dcal_eco1,exceptions,19
dcal_eco1,hold_slack_ns,0.003728
dcal_eco1,latency_spread_cycles,0
dcal_eco1,max_delays_ns,1
dcal_eco1,multicycles,-1
dcal_eco1,period_ns,1
dcal_eco1,power_mw,67.2728
dcal_eco1,setup_slack_ns,0.000731
dcal_eco1,synth_cells,44126
dcal_eco1,timed_endpoints,23152
dcal_eco1,wire_length_um,298587
dcal_lp,bench_cycles,4096
dcal_lp,bench_latency_cycles,10
dcal_lp,bench_samples_per_cycle,4
dcal_lp,bench_stream_end_ns,19474
dcal_lp,bench_stream_start_ns,10404
dcal_lp,cell_area_um2,7282.26
dcal_lp,core_area_um2,20123.9
dcal_lp,die_area_um2,21427.5
dcal_lp,excepted_endpoints,726
dcal_lp,exceptions,19
dcal_lp,hold_slack_ns,0.003393
dcal_lp,latency_spread_cycles,0
dcal_lp,max_delays_ns,1
dcal_lp,multicycles,-1
dcal_lp,period_ns,1
dcal_lp,power_mw,61.8903
dcal_lp,setup_slack_ns,0.000502
dcal_lp,synth_cells,44595
dcal_lp,timed_endpoints,23158
dcal_lp,wire_length_um,299812
dcal_lp_eco2,bench_cycles,4096
dcal_lp_eco2,bench_latency_cycles,10
dcal_lp_eco2,bench_samples_per_cycle,4
dcal_lp_eco2,bench_stream_end_ns,19474
dcal_lp_eco2,bench_stream_start_ns,10404
dcal_lp_eco2,cell_area_um2,7286.14
dcal_lp_eco2,core_area_um2,20123.9
dcal_lp_eco2,die_area_um2,21427.5
dcal_lp_eco2,excepted_endpoints,726
dcal_lp_eco2,exceptions,19
dcal_lp_eco2,hold_slack_ns,0.003373
dcal_lp_eco2,latency_spread_cycles,0
dcal_lp_eco2,max_delays_ns,1
dcal_lp_eco2,multicycles,-1
dcal_lp_eco2,period_ns,1
dcal_lp_eco2,power_mw,61.9009
dcal_lp_eco2,setup_slack_ns,0.0005
dcal_lp_eco2,synth_cells,44796
dcal_lp_eco2,timed_endpoints,23174
dcal_lp_eco2,wire_length_um,300609
dcal_lp_eco3,bench_cycles,4096
dcal_lp_eco3,bench_latency_cycles,10
dcal_lp_eco3,bench_samples_per_cycle,4
dcal_lp_eco3,bench_stream_end_ns,19474
dcal_lp_eco3,bench_stream_start_ns,10404
dcal_lp_eco3,cell_area_um2,7286.14
dcal_lp_eco3,core_area_um2,20123.9
dcal_lp_eco3,die_area_um2,21427.5
dcal_lp_eco3,excepted_endpoints,726
dcal_lp_eco3,exceptions,19
dcal_lp_eco3,hold_slack_ns,0.003373
dcal_lp_eco3,latency_spread_cycles,0
dcal_lp_eco3,max_delays_ns,1
dcal_lp_eco3,multicycles,-1
dcal_lp_eco3,period_ns,1
dcal_lp_eco3,power_mw,61.9012
dcal_lp_eco3,setup_slack_ns,0.0005
dcal_lp_eco3,synth_cells,44794
dcal_lp_eco3,timed_endpoints,23174
dcal_lp_eco3,wire_length_um,300606
