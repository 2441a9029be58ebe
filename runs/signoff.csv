name,figure,value
kanawha_ldc,bench_solve_cycles,777660
kanawha_ldc,bench_solve_end_ns,1.13704e+06
kanawha_ldc,bench_solve_start_ns,155447
kanawha_ldc,cell_area_um2,7913.43
kanawha_ldc,core_area_um2,56989.4
kanawha_ldc,die_area_um2,59129.9
kanawha_ldc,excepted_endpoints,2192
kanawha_ldc,exceptions,21
kanawha_ldc,hold_slack_ns,0.010192
kanawha_ldc,max_delays_ns,1.122
kanawha_ldc,period_ns,1.122
kanawha_ldc,power_mw,70.9441
kanawha_ldc,setup_slack_ns,0.025448
kanawha_ldc,synth_cells,51467
kanawha_ldc,timed_endpoints,32257
kanawha_ldc,wire_length_um,519220
kanawha_ldc_eco1,bench_solve_cycles,777660
kanawha_ldc_eco1,bench_solve_end_ns,1.13704e+06
kanawha_ldc_eco1,bench_solve_start_ns,155447
kanawha_ldc_eco1,cell_area_um2,7887.24
kanawha_ldc_eco1,core_area_um2,56989.4
kanawha_ldc_eco1,die_area_um2,59129.9
kanawha_ldc_eco1,excepted_endpoints,2190
kanawha_ldc_eco1,exceptions,21
kanawha_ldc_eco1,hold_slack_ns,0.009926
kanawha_ldc_eco1,max_delays_ns,1.122
kanawha_ldc_eco1,period_ns,1.122
kanawha_ldc_eco1,power_mw,97.5636
kanawha_ldc_eco1,setup_slack_ns,0.036695
kanawha_ldc_eco1,synth_cells,51826
kanawha_ldc_eco1,timed_endpoints,32184
kanawha_ldc_eco1,wire_length_um,512560
