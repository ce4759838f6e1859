name,figure,value
dibber_udc,bench_latency_cycles,527
dibber_udc,bench_pixels_per_kcycle,2000
dibber_udc,bench_stall_cycles,0
dibber_udc,cell_area_um2,8873.21
dibber_udc,core_area_um2,30935.8
dibber_udc,die_area_um2,31721.4
dibber_udc,excepted_endpoints,4
dibber_udc,exceptions,7
dibber_udc,hold_slack_ns,0.010276
dibber_udc,max_delays_ns,2.127
dibber_udc,period_ns,0.709
dibber_udc,power_mw,118.487
dibber_udc,setup_slack_ns,0.007026
dibber_udc,synth_cells,43068
dibber_udc,timed_endpoints,49843
dibber_udc,wire_length_um,528854
dibber_udc_1500,bench_latency_cycles,529
dibber_udc_1500,bench_pixels_per_kcycle,2000
dibber_udc_1500,bench_stall_cycles,0
dibber_udc_1500,cell_area_um2,9691.76
dibber_udc_1500,core_area_um2,30935.8
dibber_udc_1500,die_area_um2,31721.4
dibber_udc_1500,excepted_endpoints,4
dibber_udc_1500,exceptions,7
dibber_udc_1500,hold_slack_ns,0.006532
dibber_udc_1500,max_delays_ns,1.998
dibber_udc_1500,period_ns,0.666
dibber_udc_1500,power_mw,129.113
dibber_udc_1500,setup_slack_ns,0.014821
dibber_udc_1500,synth_cells,44365
dibber_udc_1500,timed_endpoints,56027
dibber_udc_1500,wire_length_um,561020
dibber_udc_2lane,bench_latency_cycles,527
dibber_udc_2lane,bench_pixels_per_kcycle,2000
dibber_udc_2lane,bench_pixels_per_kcycle_108,2000
dibber_udc_2lane,bench_pixels_per_kcycle_256,1106
dibber_udc_2lane,bench_rebuild_hold_108,927
dibber_udc_2lane,bench_rebuild_hold_256,2110
dibber_udc_2lane,bench_rebuild_hold_bound_108,960
dibber_udc_2lane,bench_rebuild_hold_bound_256,2144
dibber_udc_2lane,bench_stall_cycles,0
dibber_udc_2lane,bench_stall_cycles_108,0
dibber_udc_2lane,bench_stall_cycles_256,52886
dibber_udc_2lane,cell_area_um2,7876.99
dibber_udc_2lane,core_area_um2,26427.8
dibber_udc_2lane,die_area_um2,27154.3
dibber_udc_2lane,excepted_endpoints,8
dibber_udc_2lane,exceptions,7
dibber_udc_2lane,hold_slack_ns,0.007338
dibber_udc_2lane,max_delays_ns,2.127
dibber_udc_2lane,period_ns,0.709
dibber_udc_2lane,power_mw,102.129
dibber_udc_2lane,setup_slack_ns,0.015968
dibber_udc_2lane,synth_cells,36330
dibber_udc_2lane,timed_endpoints,45727
dibber_udc_2lane,wire_length_um,466229
dibber_udc_eco1,bench_latency_cycles,527
dibber_udc_eco1,bench_pixels_per_kcycle,2000
dibber_udc_eco1,bench_stall_cycles,0
dibber_udc_eco1,cell_area_um2,8917.3
dibber_udc_eco1,core_area_um2,30935.8
dibber_udc_eco1,die_area_um2,31721.4
dibber_udc_eco1,excepted_endpoints,4
dibber_udc_eco1,exceptions,7
dibber_udc_eco1,hold_slack_ns,0.010276
dibber_udc_eco1,max_delays_ns,2.127
dibber_udc_eco1,period_ns,0.709
dibber_udc_eco1,power_mw,118.515
dibber_udc_eco1,setup_slack_ns,0.005789
dibber_udc_eco1,synth_cells,44004
dibber_udc_eco1,timed_endpoints,50109
dibber_udc_eco1,wire_length_um,535541
dibber_udc_eco2,bench_latency_cycles,527
dibber_udc_eco2,bench_pixels_per_kcycle,2000
dibber_udc_eco2,bench_stall_cycles,0
dibber_udc_eco2,cell_area_um2,9097.63
dibber_udc_eco2,core_area_um2,30935.8
dibber_udc_eco2,die_area_um2,31721.4
dibber_udc_eco2,excepted_endpoints,4
dibber_udc_eco2,exceptions,7
dibber_udc_eco2,hold_slack_ns,0.006573
dibber_udc_eco2,max_delays_ns,2.127
dibber_udc_eco2,period_ns,0.709
dibber_udc_eco2,power_mw,118.685
dibber_udc_eco2,setup_slack_ns,0.003856
dibber_udc_eco2,synth_cells,43401
dibber_udc_eco2,timed_endpoints,50637
dibber_udc_eco2,wire_length_um,538968
dibber_udc_eco3,bench_latency_cycles,527
dibber_udc_eco3,bench_pixels_per_kcycle,2000
dibber_udc_eco3,bench_stall_cycles,0
dibber_udc_eco3,cell_area_um2,9097.63
dibber_udc_eco3,core_area_um2,30935.8
dibber_udc_eco3,die_area_um2,31721.4
dibber_udc_eco3,excepted_endpoints,4
dibber_udc_eco3,exceptions,7
dibber_udc_eco3,hold_slack_ns,0.006556
dibber_udc_eco3,max_delays_ns,2.127
dibber_udc_eco3,period_ns,0.709
dibber_udc_eco3,power_mw,118.712
dibber_udc_eco3,setup_slack_ns,0.003877
dibber_udc_eco3,synth_cells,43219
dibber_udc_eco3,timed_endpoints,50641
dibber_udc_eco3,wire_length_um,539502
dibber_udc_eco4,bench_latency_cycles,527
dibber_udc_eco4,bench_pixels_per_kcycle,2000
dibber_udc_eco4,bench_stall_cycles,0
dibber_udc_eco4,cell_area_um2,9080.66
dibber_udc_eco4,core_area_um2,30935.8
dibber_udc_eco4,die_area_um2,31721.4
dibber_udc_eco4,excepted_endpoints,10
dibber_udc_eco4,exceptions,8
dibber_udc_eco4,hold_slack_ns,0.009153
dibber_udc_eco4,max_delays_ns,2.127
dibber_udc_eco4,period_ns,0.709
dibber_udc_eco4,power_mw,118.402
dibber_udc_eco4,setup_slack_ns,0.018069
dibber_udc_eco4,synth_cells,43442
dibber_udc_eco4,timed_endpoints,50721
dibber_udc_eco4,wire_length_um,555221
dibber_udc_eco5,bench_latency_cycles,527
dibber_udc_eco5,bench_pixels_per_kcycle,2000
dibber_udc_eco5,bench_stall_cycles,0
dibber_udc_eco5,cell_area_um2,9168.4
dibber_udc_eco5,core_area_um2,30935.8
dibber_udc_eco5,die_area_um2,31721.4
dibber_udc_eco5,excepted_endpoints,10
dibber_udc_eco5,exceptions,8
dibber_udc_eco5,hold_slack_ns,0.009552
dibber_udc_eco5,max_delays_ns,2.127
dibber_udc_eco5,period_ns,0.709
dibber_udc_eco5,power_mw,118.265
dibber_udc_eco5,setup_slack_ns,0.017424
dibber_udc_eco5,synth_cells,44110
dibber_udc_eco5,timed_endpoints,50733
dibber_udc_eco5,wire_length_um,549343
dibber_udc_grade21,bench_latency_cycles,529
dibber_udc_grade21,bench_pixels_per_kcycle,2000
dibber_udc_grade21,bench_stall_cycles,0
dibber_udc_grade21,cell_area_um2,9799.54
dibber_udc_grade21,core_area_um2,30935.8
dibber_udc_grade21,die_area_um2,31721.4
dibber_udc_grade21,excepted_endpoints,10
dibber_udc_grade21,exceptions,8
dibber_udc_grade21,hold_slack_ns,0.008758
dibber_udc_grade21,max_delays_ns,1.998
dibber_udc_grade21,period_ns,0.666
dibber_udc_grade21,power_mw,129.07
dibber_udc_grade21,setup_slack_ns,0.011546
dibber_udc_grade21,synth_cells,47098
dibber_udc_grade21,timed_endpoints,56091
dibber_udc_grade21,wire_length_um,591060
dibber_udc_grade22,bench_latency_cycles,529
dibber_udc_grade22,bench_pixels_per_kcycle,2000
dibber_udc_grade22,bench_stall_cycles,0
dibber_udc_grade22,cell_area_um2,9647.69
dibber_udc_grade22,core_area_um2,30935.8
dibber_udc_grade22,die_area_um2,31721.4
dibber_udc_grade22,excepted_endpoints,10
dibber_udc_grade22,exceptions,8
dibber_udc_grade22,hold_slack_ns,0.00789
dibber_udc_grade22,max_delays_ns,1.998
dibber_udc_grade22,period_ns,0.666
dibber_udc_grade22,power_mw,129.916
dibber_udc_grade22,setup_slack_ns,0.023977
dibber_udc_grade22,synth_cells,43982
dibber_udc_grade22,timed_endpoints,56123
dibber_udc_grade22,wire_length_um,565524
