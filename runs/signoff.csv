name,figure,value
avesta_edr,bench_latency_clocks,24
avesta_edr,bench_line_clocks,288
avesta_edr,bench_steady_end_ns,22139
avesta_edr,bench_steady_start_ns,1403
avesta_edr,cell_area_um2,5176.88
avesta_edr,core_area_um2,23844.7
avesta_edr,die_area_um2,25216.1
avesta_edr,excepted_endpoints,3836
avesta_edr,exceptions,29
avesta_edr,hold_slack_ns,0.000488
avesta_edr,max_delays_ns,17
avesta_edr,period_ns,1
avesta_edr,power_mw,65.2832
avesta_edr,setup_slack_ns,0.029861
avesta_edr,synth_cells,26860
avesta_edr,timed_endpoints,41438
avesta_edr,wire_length_um,229034
avesta_edr_1g1,bench_latency_clocks,24
avesta_edr_1g1,bench_line_clocks,288
avesta_edr_1g1,bench_steady_end_ns,20203
avesta_edr_1g1,bench_steady_start_ns,1354
avesta_edr_1g1,cell_area_um2,5188.18
avesta_edr_1g1,core_area_um2,23844.7
avesta_edr_1g1,die_area_um2,25216.1
avesta_edr_1g1,excepted_endpoints,3844
avesta_edr_1g1,exceptions,29
avesta_edr_1g1,hold_slack_ns,0.000471
avesta_edr_1g1,max_delays_ns,16.909
avesta_edr_1g1,period_ns,0.909
avesta_edr_1g1,power_mw,72.4207
avesta_edr_1g1,setup_slack_ns,0.029958
avesta_edr_1g1,synth_cells,27261
avesta_edr_1g1,timed_endpoints,41448
avesta_edr_1g1,wire_length_um,226001
avesta_edr_compact,bench_latency_clocks,24
avesta_edr_compact,bench_line_clocks,288
avesta_edr_compact,bench_steady_end_ns,20203
avesta_edr_compact,bench_steady_start_ns,1354
avesta_edr_compact,cell_area_um2,5286.4
avesta_edr_compact,core_area_um2,18945.4
avesta_edr_compact,die_area_um2,20171.5
avesta_edr_compact,excepted_endpoints,3844
avesta_edr_compact,exceptions,29
avesta_edr_compact,hold_slack_ns,0.003187
avesta_edr_compact,max_delays_ns,16.909
avesta_edr_compact,period_ns,0.909
avesta_edr_compact,power_mw,72.4906
avesta_edr_compact,setup_slack_ns,0.065342
avesta_edr_compact,synth_cells,27350
avesta_edr_compact,timed_endpoints,41448
avesta_edr_compact,wire_length_um,206653
avesta_edr_compact_drop,bench_latency_clocks,24
avesta_edr_compact_drop,bench_line_clocks,288
avesta_edr_compact_drop,bench_steady_end_ns,20203
avesta_edr_compact_drop,bench_steady_start_ns,1354
avesta_edr_compact_drop,cell_area_um2,5314.51
avesta_edr_compact_drop,core_area_um2,18945.4
avesta_edr_compact_drop,die_area_um2,20171.5
avesta_edr_compact_drop,excepted_endpoints,3836
avesta_edr_compact_drop,exceptions,29
avesta_edr_compact_drop,hold_slack_ns,0.003225
avesta_edr_compact_drop,max_delays_ns,16.909
avesta_edr_compact_drop,period_ns,0.909
avesta_edr_compact_drop,power_mw,72.482
avesta_edr_compact_drop,setup_slack_ns,0.025936
avesta_edr_compact_drop,synth_cells,27365
avesta_edr_compact_drop,timed_endpoints,41428
avesta_edr_compact_drop,wire_length_um,211387
avesta_edr_drop,bench_latency_clocks,24
avesta_edr_drop,bench_line_clocks,288
avesta_edr_drop,bench_steady_end_ns,20203
avesta_edr_drop,bench_steady_start_ns,1354
avesta_edr_drop,cell_area_um2,5294.23
avesta_edr_drop,core_area_um2,23844.7
avesta_edr_drop,die_area_um2,25216.1
avesta_edr_drop,excepted_endpoints,3836
avesta_edr_drop,exceptions,29
avesta_edr_drop,hold_slack_ns,0.002589
avesta_edr_drop,max_delays_ns,16.909
avesta_edr_drop,period_ns,0.909
avesta_edr_drop,power_mw,72.6757
avesta_edr_drop,setup_slack_ns,0.031324
avesta_edr_drop,synth_cells,27365
avesta_edr_drop,timed_endpoints,41428
avesta_edr_drop,wire_length_um,231411
avesta_edr_eco,bench_latency_clocks,24
avesta_edr_eco,bench_line_clocks,288
avesta_edr_eco,bench_steady_end_ns,22139
avesta_edr_eco,bench_steady_start_ns,1403
avesta_edr_eco,cell_area_um2,5190.76
avesta_edr_eco,core_area_um2,23844.7
avesta_edr_eco,die_area_um2,25216.1
avesta_edr_eco,excepted_endpoints,3844
avesta_edr_eco,exceptions,29
avesta_edr_eco,hold_slack_ns,0.000488
avesta_edr_eco,max_delays_ns,17
avesta_edr_eco,period_ns,1
avesta_edr_eco,power_mw,65.3004
avesta_edr_eco,setup_slack_ns,0.0248
avesta_edr_eco,synth_cells,26897
avesta_edr_eco,timed_endpoints,41448
avesta_edr_eco,wire_length_um,229860
avesta_edr_metal,bench_latency_clocks,24
avesta_edr_metal,bench_line_clocks,288
avesta_edr_metal,bench_steady_end_ns,20203
avesta_edr_metal,bench_steady_start_ns,1354
avesta_edr_metal,cell_area_um2,5264.98
avesta_edr_metal,core_area_um2,23844.7
avesta_edr_metal,die_area_um2,25216.1
avesta_edr_metal,excepted_endpoints,3844
avesta_edr_metal,exceptions,29
avesta_edr_metal,hold_slack_ns,0.002464
avesta_edr_metal,max_delays_ns,16.909
avesta_edr_metal,period_ns,0.909
avesta_edr_metal,power_mw,72.4257
avesta_edr_metal,setup_slack_ns,0.029945
avesta_edr_metal,synth_cells,27350
avesta_edr_metal,timed_endpoints,41448
avesta_edr_metal,wire_length_um,227260
avesta_edr_spare,bench_latency_clocks,24
avesta_edr_spare,bench_line_clocks,288
avesta_edr_spare,bench_steady_end_ns,20203
avesta_edr_spare,bench_steady_start_ns,1354
avesta_edr_spare,cell_area_um2,5264.98
avesta_edr_spare,core_area_um2,23844.7
avesta_edr_spare,die_area_um2,25216.1
avesta_edr_spare,excepted_endpoints,3844
avesta_edr_spare,exceptions,29
avesta_edr_spare,hold_slack_ns,0.002464
avesta_edr_spare,max_delays_ns,16.909
avesta_edr_spare,period_ns,0.909
avesta_edr_spare,power_mw,72.4241
avesta_edr_spare,setup_slack_ns,0.02995
avesta_edr_spare,synth_cells,27261
avesta_edr_spare,timed_endpoints,41448
avesta_edr_spare,wire_length_um,226497
