name,figure,value
lagos_dmx,bench_cycles,87038
lagos_dmx,bench_latency_cycles,9
lagos_dmx,bench_line_gbps,435.4
lagos_dmx,bench_port_latency_ns,21.641
lagos_dmx,cell_area_um2,5219.87
lagos_dmx,core_area_um2,34480
lagos_dmx,die_area_um2,35299.9
lagos_dmx,excepted_endpoints,520
lagos_dmx,exceptions,10
lagos_dmx,hold_slack_ns,0.010532
lagos_dmx,max_delays_ns,0.94
lagos_dmx,period_ns,0.941
lagos_dmx,power_mw,129.516
lagos_dmx,setup_slack_ns,0.138054
lagos_dmx,synth_cells,20001
lagos_dmx,timed_endpoints,35186
lagos_dmx,wire_length_um,220258
lagos_dmx_1200,bench_cycles,98371
lagos_dmx_1200,bench_latency_cycles,9
lagos_dmx_1200,bench_line_gbps,435.4
lagos_dmx_1200,bench_port_latency_ns,20.201
lagos_dmx_1200,cell_area_um2,5404.18
lagos_dmx_1200,core_area_um2,34480
lagos_dmx_1200,die_area_um2,35299.9
lagos_dmx_1200,excepted_endpoints,508
lagos_dmx_1200,exceptions,10
lagos_dmx_1200,hold_slack_ns,0.009421
lagos_dmx_1200,max_delays_ns,0.83
lagos_dmx_1200,period_ns,0.833
lagos_dmx_1200,power_mw,141.918
lagos_dmx_1200,setup_slack_ns,0.034685
lagos_dmx_1200,synth_cells,19877
lagos_dmx_1200,timed_endpoints,35258
lagos_dmx_1200,wire_length_um,255040
lagos_dmx_eco1,bench_cycles,87038
lagos_dmx_eco1,bench_latency_cycles,9
lagos_dmx_eco1,bench_line_gbps,435.4
lagos_dmx_eco1,bench_port_latency_ns,21.641
lagos_dmx_eco1,cell_area_um2,5239.59
lagos_dmx_eco1,core_area_um2,34480
lagos_dmx_eco1,die_area_um2,35299.9
lagos_dmx_eco1,excepted_endpoints,524
lagos_dmx_eco1,exceptions,10
lagos_dmx_eco1,hold_slack_ns,0.010532
lagos_dmx_eco1,max_delays_ns,0.94
lagos_dmx_eco1,period_ns,0.941
lagos_dmx_eco1,power_mw,129.541
lagos_dmx_eco1,setup_slack_ns,0.105853
lagos_dmx_eco1,synth_cells,19921
lagos_dmx_eco1,timed_endpoints,35258
lagos_dmx_eco1,wire_length_um,223211
lagos_dmx_eco2,bench_cycles,87106
lagos_dmx_eco2,bench_latency_cycles,9
lagos_dmx_eco2,bench_line_gbps,435.4
lagos_dmx_eco2,bench_port_latency_ns,21.641
lagos_dmx_eco2,cell_area_um2,5239.59
lagos_dmx_eco2,core_area_um2,34480
lagos_dmx_eco2,die_area_um2,35299.9
lagos_dmx_eco2,excepted_endpoints,508
lagos_dmx_eco2,exceptions,10
lagos_dmx_eco2,hold_slack_ns,0.010532
lagos_dmx_eco2,max_delays_ns,0.94
lagos_dmx_eco2,period_ns,0.941
lagos_dmx_eco2,power_mw,129.668
lagos_dmx_eco2,setup_slack_ns,0.105853
lagos_dmx_eco2,synth_cells,19921
lagos_dmx_eco2,timed_endpoints,35258
lagos_dmx_eco2,wire_length_um,223211
lagos_dmx_eco3,bench_cycles,87106
lagos_dmx_eco3,bench_latency_cycles,9
lagos_dmx_eco3,bench_line_gbps,435.4
lagos_dmx_eco3,bench_port_latency_ns,21.641
lagos_dmx_eco3,cell_area_um2,5444.87
lagos_dmx_eco3,core_area_um2,34103.3
lagos_dmx_eco3,die_area_um2,34918.1
lagos_dmx_eco3,excepted_endpoints,508
lagos_dmx_eco3,exceptions,10
lagos_dmx_eco3,hold_slack_ns,0.009161
lagos_dmx_eco3,max_delays_ns,0.94
lagos_dmx_eco3,period_ns,0.941
lagos_dmx_eco3,power_mw,129.491
lagos_dmx_eco3,setup_slack_ns,0.110978
lagos_dmx_eco3,synth_cells,20572
lagos_dmx_eco3,timed_endpoints,35332
lagos_dmx_eco3,wire_length_um,224377
lagos_dmx_eco4,bench_cycles,87106
lagos_dmx_eco4,bench_latency_cycles,9
lagos_dmx_eco4,bench_line_gbps,435.4
lagos_dmx_eco4,bench_port_latency_ns,21.641
lagos_dmx_eco4,cell_area_um2,5516.01
lagos_dmx_eco4,core_area_um2,34170.3
lagos_dmx_eco4,die_area_um2,34986
lagos_dmx_eco4,excepted_endpoints,508
lagos_dmx_eco4,exceptions,10
lagos_dmx_eco4,hold_slack_ns,0.009939
lagos_dmx_eco4,max_delays_ns,0.94
lagos_dmx_eco4,period_ns,0.941
lagos_dmx_eco4,power_mw,129.812
lagos_dmx_eco4,setup_slack_ns,0.150882
lagos_dmx_eco4,synth_cells,20765
lagos_dmx_eco4,timed_endpoints,35584
lagos_dmx_eco4,wire_length_um,236201
lagos_slice,bench_cycles,87038
lagos_slice,bench_latency_cycles,9
lagos_slice,bench_line_gbps,435.4
lagos_slice,bench_port_latency_ns,21.641
lagos_slice,cell_area_um2,2429.6
lagos_slice,core_area_um2,3791.21
lagos_slice,die_area_um2,4112.78
lagos_slice,excepted_endpoints,800
lagos_slice,exceptions,10
lagos_slice,hold_slack_ns,0.011159
lagos_slice,max_delays_ns,0.94
lagos_slice,period_ns,0.941
lagos_slice,power_mw,7.01253
lagos_slice,setup_slack_ns,0.081306
lagos_slice,synth_cells,8790
lagos_slice,timed_endpoints,16964
lagos_slice,wire_length_um,57200.8
lagos_slice_1200,bench_cycles,98371
lagos_slice_1200,bench_latency_cycles,9
lagos_slice_1200,bench_line_gbps,435.4
lagos_slice_1200,bench_port_latency_ns,20.201
lagos_slice_1200,cell_area_um2,2371.32
lagos_slice_1200,core_area_um2,3791.21
lagos_slice_1200,die_area_um2,4112.78
lagos_slice_1200,excepted_endpoints,820
lagos_slice_1200,exceptions,10
lagos_slice_1200,hold_slack_ns,0.013404
lagos_slice_1200,max_delays_ns,0.83
lagos_slice_1200,period_ns,0.833
lagos_slice_1200,power_mw,6.92687
lagos_slice_1200,setup_slack_ns,0.050657
lagos_slice_1200,synth_cells,8840
lagos_slice_1200,timed_endpoints,17004
lagos_slice_1200,wire_length_um,63155.3
lagos_slice_eco2,bench_cycles,87106
lagos_slice_eco2,bench_latency_cycles,9
lagos_slice_eco2,bench_line_gbps,435.4
lagos_slice_eco2,bench_port_latency_ns,21.641
lagos_slice_eco2,cell_area_um2,2437.03
lagos_slice_eco2,core_area_um2,3791.21
lagos_slice_eco2,die_area_um2,4112.78
lagos_slice_eco2,excepted_endpoints,818
lagos_slice_eco2,exceptions,10
lagos_slice_eco2,hold_slack_ns,0.003704
lagos_slice_eco2,max_delays_ns,0.94
lagos_slice_eco2,period_ns,0.941
lagos_slice_eco2,power_mw,7.04223
lagos_slice_eco2,setup_slack_ns,0.080465
lagos_slice_eco2,synth_cells,8860
lagos_slice_eco2,timed_endpoints,17012
lagos_slice_eco2,wire_length_um,57680
lagos_slice_eco3,bench_cycles,87106
lagos_slice_eco3,bench_latency_cycles,9
lagos_slice_eco3,bench_line_gbps,435.4
lagos_slice_eco3,bench_port_latency_ns,21.641
lagos_slice_eco3,cell_area_um2,2387.81
lagos_slice_eco3,core_area_um2,3791.21
lagos_slice_eco3,die_area_um2,4112.78
lagos_slice_eco3,excepted_endpoints,820
lagos_slice_eco3,exceptions,10
lagos_slice_eco3,hold_slack_ns,0.014234
lagos_slice_eco3,max_delays_ns,0.94
lagos_slice_eco3,period_ns,0.941
lagos_slice_eco3,power_mw,6.87605
lagos_slice_eco3,setup_slack_ns,0.077585
lagos_slice_eco3,synth_cells,8862
lagos_slice_eco3,timed_endpoints,17008
lagos_slice_eco3,wire_length_um,64622.4
lagos_slice_eco4,bench_cycles,87106
lagos_slice_eco4,bench_latency_cycles,9
lagos_slice_eco4,bench_line_gbps,435.4
lagos_slice_eco4,bench_port_latency_ns,21.641
lagos_slice_eco4,cell_area_um2,2407.42
lagos_slice_eco4,core_area_um2,3791.21
lagos_slice_eco4,die_area_um2,4112.78
lagos_slice_eco4,excepted_endpoints,824
lagos_slice_eco4,exceptions,10
lagos_slice_eco4,hold_slack_ns,0.011979
lagos_slice_eco4,max_delays_ns,0.94
lagos_slice_eco4,period_ns,0.941
lagos_slice_eco4,power_mw,7.03263
lagos_slice_eco4,setup_slack_ns,0.074855
lagos_slice_eco4,synth_cells,8851
lagos_slice_eco4,timed_endpoints,17020
lagos_slice_eco4,wire_length_um,64491.3
