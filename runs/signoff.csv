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
