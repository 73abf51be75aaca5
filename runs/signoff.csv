name,figure,value
jayapura_eq,bench_elements_per_kcycle,500
jayapura_eq,bench_lanes,6
jayapura_eq,bench_latency_cycles,305
jayapura_eq,bench_traffic_end_ns,91583.5
jayapura_eq,bench_traffic_start_ns,86919.3
jayapura_eq,cell_area_um2,8296.54
jayapura_eq,core_area_um2,36013.8
jayapura_eq,die_area_um2,37772.7
jayapura_eq,excepted_endpoints,626
jayapura_eq,exceptions,16
jayapura_eq,hold_slack_ns,0.003029
jayapura_eq,latency_over_limit_cycles,-5
jayapura_eq,max_delays_ns,10.9766
jayapura_eq,period_ns,0.976562
jayapura_eq,power_mw,67.4205
jayapura_eq,setup_slack_ns,0.044732
jayapura_eq,synth_cells,52458
jayapura_eq,timed_endpoints,30832
jayapura_eq,wire_length_um,349381
jayapura_eq_b0,bench_elements_per_kcycle,500
jayapura_eq_b0,bench_lanes,6
jayapura_eq_b0,bench_latency_cycles,305
jayapura_eq_b0,bench_traffic_end_ns,91583.5
jayapura_eq_b0,bench_traffic_start_ns,86919.3
jayapura_eq_b0,cell_area_um2,8504.35
jayapura_eq_b0,core_area_um2,36013.8
jayapura_eq_b0,die_area_um2,37772.7
jayapura_eq_b0,excepted_endpoints,626
jayapura_eq_b0,exceptions,16
jayapura_eq_b0,hold_slack_ns,0.00894
jayapura_eq_b0,latency_over_limit_cycles,-5
jayapura_eq_b0,max_delays_ns,10.9766
jayapura_eq_b0,period_ns,0.976562
jayapura_eq_b0,power_mw,69.2017
jayapura_eq_b0,setup_slack_ns,0.023236
jayapura_eq_b0,synth_cells,52568
jayapura_eq_b0,timed_endpoints,31232
jayapura_eq_b0,wire_length_um,353236
jayapura_eq_b1,bench_elements_per_kcycle,500
jayapura_eq_b1,bench_lanes,6
jayapura_eq_b1,bench_latency_cycles,305
jayapura_eq_b1,bench_traffic_end_ns,91583.5
jayapura_eq_b1,bench_traffic_start_ns,86919.3
jayapura_eq_b1,cell_area_um2,8504.35
jayapura_eq_b1,core_area_um2,36013.8
jayapura_eq_b1,die_area_um2,37772.7
jayapura_eq_b1,excepted_endpoints,626
jayapura_eq_b1,exceptions,16
jayapura_eq_b1,hold_slack_ns,0.008758
jayapura_eq_b1,latency_over_limit_cycles,-5
jayapura_eq_b1,max_delays_ns,10.9766
jayapura_eq_b1,period_ns,0.976562
jayapura_eq_b1,power_mw,69.2026
jayapura_eq_b1,setup_slack_ns,0.023333
jayapura_eq_b1,synth_cells,52483
jayapura_eq_b1,timed_endpoints,31234
jayapura_eq_b1,wire_length_um,354143
jayapura_eq_c0,bench_elements_per_kcycle,500
jayapura_eq_c0,bench_lanes,6
jayapura_eq_c0,bench_latency_cycles,305
jayapura_eq_c0,bench_traffic_end_ns,91583.5
jayapura_eq_c0,bench_traffic_start_ns,86919.3
jayapura_eq_c0,cell_area_um2,8104.77
jayapura_eq_c0,core_area_um2,36013.8
jayapura_eq_c0,die_area_um2,37772.7
jayapura_eq_c0,excepted_endpoints,626
jayapura_eq_c0,exceptions,16
jayapura_eq_c0,hold_slack_ns,0.00906
jayapura_eq_c0,latency_over_limit_cycles,-5
jayapura_eq_c0,max_delays_ns,10.9766
jayapura_eq_c0,period_ns,0.976562
jayapura_eq_c0,power_mw,86.296
jayapura_eq_c0,setup_slack_ns,0.029424
jayapura_eq_c0,standard_cell_power_mw,30.417
jayapura_eq_c0,synth_cells,47039
jayapura_eq_c0,timed_endpoints,31586
jayapura_eq_c0,wire_length_um,348135
jayapura_eq_eco1,bench_elements_per_kcycle,500
jayapura_eq_eco1,bench_lanes,6
jayapura_eq_eco1,bench_latency_cycles,305
jayapura_eq_eco1,bench_traffic_end_ns,91583.5
jayapura_eq_eco1,bench_traffic_start_ns,86919.3
jayapura_eq_eco1,cell_area_um2,8306.58
jayapura_eq_eco1,core_area_um2,36013.8
jayapura_eq_eco1,die_area_um2,37772.7
jayapura_eq_eco1,excepted_endpoints,626
jayapura_eq_eco1,exceptions,16
jayapura_eq_eco1,hold_slack_ns,0.002451
jayapura_eq_eco1,latency_over_limit_cycles,-5
jayapura_eq_eco1,max_delays_ns,10.9766
jayapura_eq_eco1,period_ns,0.976562
jayapura_eq_eco1,power_mw,67.4325
jayapura_eq_eco1,setup_slack_ns,0.043972
jayapura_eq_eco1,synth_cells,52568
jayapura_eq_eco1,timed_endpoints,30852
jayapura_eq_eco1,wire_length_um,352865
