name,figure,value
capricorn_lds,bench_cycles,151986
capricorn_lds,bench_pass_end_ns,108308
capricorn_lds,bench_pass_start_ns,64440
capricorn_lds,bench_pixel_latency,25
capricorn_lds,bench_pixels_per_kcycle,2000
capricorn_lds,bench_solve_cycles,49178
capricorn_lds,bench_solve_end_ns,62345
capricorn_lds,bench_solve_start_ns,27231
capricorn_lds,cell_area_um2,20869.4
capricorn_lds,core_area_um2,61344.5
capricorn_lds,die_area_um2,63534.5
capricorn_lds,die_aspect,1.4
capricorn_lds,excepted_endpoints,57884
capricorn_lds,exceptions,19
capricorn_lds,hold_slack_ns,0.0045
capricorn_lds,max_delays_ns,0.714
capricorn_lds,period_ns,0.714
capricorn_lds,power_mw,116.029
capricorn_lds,setup_slack_ns,0.014033
capricorn_lds,synth_cells,113850
capricorn_lds,timed_endpoints,147966
capricorn_lds,wire_length_um,1.04274e+06
capricorn_lds_240,bench_cycles,137746
capricorn_lds_240,bench_pass_end_ns,86376
capricorn_lds_240,bench_pass_start_ns,64441
capricorn_lds_240,bench_pixel_latency,23
capricorn_lds_240,bench_pixels_per_kcycle,4000
capricorn_lds_240,bench_solve_cycles,49180
capricorn_lds_240,bench_solve_end_ns,62347
capricorn_lds_240,bench_solve_start_ns,27231
capricorn_lds_240,cell_area_um2,16251.7
capricorn_lds_240,core_area_um2,66654.4
capricorn_lds_240,die_area_um2,68936.3
capricorn_lds_240,die_aspect,1.39951
capricorn_lds_240,excepted_endpoints,44216
capricorn_lds_240,exceptions,19
capricorn_lds_240,hold_slack_ns,0.009438
capricorn_lds_240,max_delays_ns,0.714
capricorn_lds_240,period_ns,0.714
capricorn_lds_240,power_mw,119.715
capricorn_lds_240,setup_slack_ns,0.007452
capricorn_lds_240,synth_cells,88999
capricorn_lds_240,timed_endpoints,115754
capricorn_lds_240,wire_length_um,926581
capricorn_lds_eco,bench_cycles,151986
capricorn_lds_eco,bench_pass_end_ns,108308
capricorn_lds_eco,bench_pass_start_ns,64440
capricorn_lds_eco,bench_pixel_latency,25
capricorn_lds_eco,bench_pixels_per_kcycle,2000
capricorn_lds_eco,bench_solve_cycles,49178
capricorn_lds_eco,bench_solve_end_ns,62345
capricorn_lds_eco,bench_solve_start_ns,27231
capricorn_lds_eco,cell_area_um2,20927.5
capricorn_lds_eco,core_area_um2,61344.5
capricorn_lds_eco,die_area_um2,63534.5
capricorn_lds_eco,die_aspect,1.4
capricorn_lds_eco,excepted_endpoints,57784
capricorn_lds_eco,exceptions,19
capricorn_lds_eco,hold_slack_ns,0.008859
capricorn_lds_eco,max_delays_ns,0.714
capricorn_lds_eco,period_ns,0.714
capricorn_lds_eco,power_mw,116.199
capricorn_lds_eco,setup_slack_ns,0.003857
capricorn_lds_eco,synth_cells,114832
capricorn_lds_eco,timed_endpoints,147716
capricorn_lds_eco,wire_length_um,1.05847e+06
lds_pass,bench_cycles,137746
lds_pass,bench_pass_end_ns,86376
lds_pass,bench_pass_start_ns,64441
lds_pass,bench_pixel_latency,23
lds_pass,bench_pixels_per_kcycle,4000
lds_pass,bench_solve_cycles,49180
lds_pass,bench_solve_end_ns,62347
lds_pass,bench_solve_start_ns,27231
lds_pass,cell_area_um2,7395.06
lds_pass,core_area_um2,9966.01
lds_pass,die_area_um2,10659.8
lds_pass,excepted_endpoints,20064
lds_pass,exceptions,7
lds_pass,hold_slack_ns,0.009708
lds_pass,max_delays_ns,0.714
lds_pass,period_ns,0.714
lds_pass,power_mw,27.8349
lds_pass,setup_slack_ns,0.004095
lds_pass,synth_cells,39291
lds_pass,timed_endpoints,50598
lds_pass,wire_length_um,262245
