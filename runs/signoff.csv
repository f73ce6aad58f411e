name,figure,value
capricorn_lds,bench_cycles,151986
capricorn_lds,bench_pass_end_ns,108308
capricorn_lds,bench_pass_start_ns,64440
capricorn_lds,bench_pixel_latency,25
capricorn_lds,bench_pixels_per_kcycle,2000
capricorn_lds,bench_solve_cycles,49178
capricorn_lds,bench_solve_end_ns,62345
capricorn_lds,bench_solve_start_ns,27231
capricorn_lds,cell_area_um2,21542.7
capricorn_lds,core_area_um2,61344.5
capricorn_lds,die_area_um2,63534.5
capricorn_lds,excepted_endpoints,57706
capricorn_lds,exceptions,19
capricorn_lds,hold_slack_ns,0.007352
capricorn_lds,max_delays_ns,0.714
capricorn_lds,period_ns,0.714
capricorn_lds,power_mw,115.565
capricorn_lds,setup_slack_ns,0.00934
capricorn_lds,synth_cells,112718
capricorn_lds,timed_endpoints,147521
capricorn_lds,wire_length_um,1.01861e+06
