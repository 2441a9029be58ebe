name,figure,value
kanawha_ldc,bench_solve_cycles,777659
kanawha_ldc,bench_solve_end_ns,1.03019e+06
kanawha_ldc,bench_solve_start_ns,146588
kanawha_ldc,cell_area_um2,7951.79
kanawha_ldc,core_area_um2,56989.4
kanawha_ldc,die_area_um2,59129.9
kanawha_ldc,excepted_endpoints,2190
kanawha_ldc,exceptions,21
kanawha_ldc,hold_slack_ns,0.006654
kanawha_ldc,max_delays_ns,1.01
kanawha_ldc,period_ns,1.01
kanawha_ldc,power_mw,73.5356
kanawha_ldc,setup_slack_ns,0.044149
kanawha_ldc,synth_cells,52106
kanawha_ldc,timed_endpoints,32256
kanawha_ldc,wire_length_um,516466
