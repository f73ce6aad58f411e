kind = "block"
kit = "asap7"
cells = 168000                 # ceiling: twice the 84,000-cell estimate

[limits]
ir_drop_pct = 2.4              # 3% per rail at 1.25 x peak power; static drop scales with current

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[timing]
max_delay_ns = 0.714           # crossings and asynchronous inputs: one core_clk period

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.075, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.075, 0.075]

# PORT BUDGETS, FUNCTIONAL MODE

[[timing.port]]
name = "pix_in_*"              # west
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "stat_*"                # west
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "pix_out_*"             # east
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "laser_*"               # north
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "ahb_*"                 # north, fabric_clk
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# PORT BUDGETS, SCAN SHIFT

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# DRIVERS AND LOADS

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_pixels_per_kcycle"   # two lanes: 2.0 Gpixel/s at 714 ps, a 120 Hz input
min = 1429

[[goal]]
figure = "bench_max_pixel_latency"   # pixel in to pixel out, cycles
max = 32

[[goal]]
figure = "bench_max_solve_cycles"    # last tap beat to field built
max = 100000

# OUTLINE OF RELEASE 1.0, KEPT BY THE ECO

[[goal]]
figure = "die_area_um2"              # 298.24 x 213.03 um, 62% starting utilization
min = 63500
max = 63570

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.395
max = 1.405
