name,figure,value
capricorn_lds,bench_cycles,151986
capricorn_lds,bench_pass_end_ns,108308
capricorn_lds,bench_pass_start_ns,64440
capricorn_lds,bench_pixel_latency,25
capricorn_lds,bench_pixels_per_kcycle,2000
capricorn_lds,bench_solve_cycles,49178
capricorn_lds,bench_solve_end_ns,62345
capricorn_lds,bench_solve_start_ns,27231
capricorn_lds,cell_area_um2,20875.8
capricorn_lds,core_area_um2,61344.5
capricorn_lds,die_area_um2,63534.5
capricorn_lds,die_aspect,1.4
capricorn_lds,excepted_endpoints,57698
capricorn_lds,exceptions,19
capricorn_lds,hold_slack_ns,0.008859
capricorn_lds,max_delays_ns,0.714
capricorn_lds,period_ns,0.714
capricorn_lds,power_mw,116.086
capricorn_lds,setup_slack_ns,0.004222
capricorn_lds,synth_cells,113058
capricorn_lds,timed_endpoints,147501
capricorn_lds,wire_length_um,1.05126e+06
