include = ["signoff/lds_pass.limits.toml"]
design = "designs/lds_pass.json"

# The final layout by default; -D stage=6_cts (or 5_place) runs the power and drop checks on an earlier one.
[vars]
stage = "8_final"

[files]
synth = "build/lds_pass/flow/1_synth.v"
def = "build/lds_pass/flow/$stage.def"
gds = "build/lds_pass/flow/8_final.gds"

# HAND-OFF VIEWS
# The committed abstract and timing models must equal the ones that make handoff builds from the final layout.
[[rebuilt]]
committed = "views/lds_pass.lef"
built = "build/lds_pass/handoff/lds_pass.lef"

[[rebuilt]]
committed = "views/lds_pass_*.lib"
built = "build/lds_pass/handoff/lds_pass_*.lib"

[[rebuilt]]
committed = "views/lds_pass_chains.txt"
built = "build/lds_pass/handoff/lds_pass_chains.txt"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lds_pass_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lds_pass_shift.sdc"]

# PORT BUDGETS
# The top's part of each flat path, from the chip's budgets, the top's buffers and wires and 3 ps kept back
# (constraints/lds_pass_func.sdc gives each figure's source). pix_in_ready keeps nothing back: its tight path
# runs from the pixel inputs, whose budget keeps the 3 ps.
[[timing.port]]
name = "pix_in_ready"          # west, the port-to-port path's output
modes = ["func"]
output_ns = [0.0, 0.3043]

[[timing.port]]
name = "pix_in_valid"          # west, the port-to-port path's inputs
modes = ["func"]
input_ns = [0.0, 0.3072]

[[timing.port]]
name = "pix_in_sof"
modes = ["func"]
input_ns = [0.0, 0.3072]

[[timing.port]]
name = "pix_in_frame*"
modes = ["func"]
input_ns = [0.0, 0.3072]

[[timing.port]]
name = "pix_in_*"              # west
modes = ["func"]
input_ns = [0.0, 0.302]
output_ns = [0.0, 0.309]

[[timing.port]]
name = "pix_out_*"             # east
modes = ["func"]
input_ns = [0.0, 0.337]
output_ns = [0.0, 0.344]

[[timing.port]]
name = "pass_*"                # north, the sequencer
modes = ["func"]
input_ns = [0.0, 0.125]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "field_*"               # north, the field banks
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rst*"                  # south, from the top's reset synchronizer
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# DRIVERS AND LOADS
# The weakest cell that drives each group of ports in the top's final layout, and the heaviest load that the
# top hangs on it (wire and pins outside the pass), read from the top's netlist and parasitics at SS. On an
# input the load is the heaviest that the top gives the weakest driver. The first entry that matches a port
# binds, so the groups come before the "*" entry, which is the lightest of them.
[[timing.port]]
name = "pix_in_valid"  # the port-to-port path's inputs
driver = "BUFx6f_ASAP7_75t_SL"
load_ff = 1.14

[[timing.port]]
name = "pix_in_sof"
driver = "BUFx6f_ASAP7_75t_SL"
load_ff = 1.14

[[timing.port]]
name = "pix_in_frame*"
driver = "BUFx6f_ASAP7_75t_SL"
load_ff = 1.14

[[timing.port]]
name = "pix_in_ready"
load_ff = 2.14

[[timing.port]]
name = "pix_in_*"      # pixel data, eol and sub
driver = "BUFx2_ASAP7_75t_R"
load_ff = 1.51

[[timing.port]]
name = "pix_out_ready"
driver = "BUFx2_ASAP7_75t_SL"
load_ff = 1.18

[[timing.port]]
name = "pix_out_*"
load_ff = 2.30

[[timing.port]]
name = "pass_sof_request" # sequencer outputs
load_ff = 10.21

[[timing.port]]
name = "pass_sof_frame*"
load_ff = 10.21

[[timing.port]]
name = "pass_done"
load_ff = 10.21

[[timing.port]]
name = "pass_dropped"
load_ff = 10.21

[[timing.port]]
name = "pass_format_error"
load_ff = 10.21

[[timing.port]]
name = "pass_*"        # sequencer inputs
driver = "INVx1_ASAP7_75t_R"
load_ff = 4.11

[[timing.port]]
name = "field_rdata*"
driver = "INVx1_ASAP7_75t_R"
load_ff = 8.95

[[timing.port]]
name = "field_*"       # requests and addresses
load_ff = 16.21

[[timing.port]]
name = "rst*"
driver = "INVx1_ASAP7_75t_L"
load_ff = 3.82

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.92

[[timing.port]]
name = "scan_in*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 0.51

[[timing.port]]
name = "scan_out*"
load_ff = 15.67

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 0.28

[[timing.port]]
name = "*"
driver = "BUFx6f_ASAP7_75t_SL"
load_ff = 0.28

[timing]
max_delay_ns = 0.714           # scan_en and the scan ports in the functional mode: one core_clk period

# POWER
# The peak workload: the compensation pass of the top's run test=workload, four lanes busy, on the image that
# alternates full scale and zero pixel by pixel, from its first output beat to its last.
[power]
mode = "func"
workload = "test=workload"
from_ns = "pass_start_ns"
to_ns = "pass_end_ns"

# MEMORIES OF THE TOP'S BENCH
# The pass is tested in place in the top, whose SRAMs simulate on the project's own models.
[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.v"]

# STRUCTURE
# The configuration set reaches the pass whole, as the sequencer holds it. The pass reads the frame size and the
# field normalization; the iteration count, step and both limits (bits 61 to 16) are the solver's.
[[allow]]
what = "unread_input"
names = ["pass_cfg[16]", "pass_cfg[17]", "pass_cfg[18]", "pass_cfg[19]", "pass_cfg[20]", "pass_cfg[21]",
         "pass_cfg[22]", "pass_cfg[23]", "pass_cfg[24]", "pass_cfg[25]", "pass_cfg[26]", "pass_cfg[27]",
         "pass_cfg[28]", "pass_cfg[29]", "pass_cfg[30]", "pass_cfg[31]", "pass_cfg[32]", "pass_cfg[33]",
         "pass_cfg[34]", "pass_cfg[35]", "pass_cfg[36]", "pass_cfg[37]", "pass_cfg[38]", "pass_cfg[39]",
         "pass_cfg[40]", "pass_cfg[41]", "pass_cfg[42]", "pass_cfg[43]", "pass_cfg[44]", "pass_cfg[45]",
         "pass_cfg[46]", "pass_cfg[47]", "pass_cfg[48]", "pass_cfg[49]", "pass_cfg[50]", "pass_cfg[51]",
         "pass_cfg[52]", "pass_cfg[53]", "pass_cfg[54]", "pass_cfg[55]", "pass_cfg[56]", "pass_cfg[57]",
         "pass_cfg[58]", "pass_cfg[59]", "pass_cfg[60]", "pass_cfg[61]"]
reason = "fields of the configuration set that only the solver reads"

# The pass names the frame index of each sof it asks for, and the index that the sequencer grants back is only
# checked against it by an assertion.
[[allow]]
what = "unread_input"
names = ["pass_frame[0]", "pass_frame[1]"]
reason = "the granted frame index equals the requested one, which an assertion checks"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# THE GRADE'S OWN BENCH
# The four-lane bench of the grade's top (the testbench notes, "Four-lane testbench") tests the pass where it stands,
# as the released bench does. It counts in coverage and mutants, but not at a release.
[[extra_bench]]
top = "capricorn_lds_240_tb"
files = ["rtl/capricorn_lds.sv", "rtl/lds_cfg_cdc.sv", "rtl/lds_compute.sv", "rtl/lds_field_builder.sv",
         "rtl/lds_kernel_cdc.sv", "rtl/lds_laser_link.sv", "rtl/lds_mac_slice.sv", "rtl/lds_regs.sv",
         "rtl/lds_reset_sync.sv", "rtl/lds_sequencer.sv", "rtl/lds_solver.sv", "rtl/lds_sram_field.sv",
         "rtl/lds_sram_kernel.sv", "rtl/lds_sram_power.sv", "rtl/lds_sram_stats.sv", "rtl/lds_stats.sv",
         "rtl/lds_sync.sv", "tb/capricorn_lds_240_tb.sv"]
plusargs = ["+test=latency_complete", "+test=latency_unity_cut", "+test=latency_restart", "+test=stall_long",
            "+test=stall_random +seed=1 +ready=50", "+test=stall_random +seed=2 +ready=85", "+test=sof_window",
            "+test=stall_edges", "+test=sof_window_edges", "+test=reset_solve", "+test=sof_cut", "+test=frame_sizes"]
defines = {LDS_LANES = "4"}
timescale = "1ns/1ps"
