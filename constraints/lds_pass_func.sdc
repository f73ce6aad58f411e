# CLOCKS
# clk carries core_clk from the top's tree.
create_clock -name core_clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Taken from the top's final layout (its netlist and parasitics at SS) for each group of ports: the weakest cell
# that drives the group, and the heaviest load that the top hangs on it (wire and pins outside the pass). On an
# input the load is the heaviest that the top gives the weakest driver, because the weakest cell and the
# heaviest wire never meet on one net there and together would break the slew limit.
set path_inputs [get_ports {pix_in_valid pix_in_sof pix_in_frame*}]
set pixel_data_inputs [get_ports {pix_in_data* pix_in_eol pix_in_sub}]
set sequencer_inputs [get_ports {pass_sof_grant pass_unity pass_cfg* pass_frame*}]
set_driving_cell -lib_cell BUFx6f_ASAP7_75t_SL -pin Y $path_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $pixel_data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_SL -pin Y [get_ports pix_out_ready]
set_driving_cell -lib_cell INVx1_ASAP7_75t_R -pin Y $sequencer_inputs
set_driving_cell -lib_cell INVx1_ASAP7_75t_R -pin Y [get_ports field_rdata*]
set_driving_cell -lib_cell INVx1_ASAP7_75t_L -pin Y [get_ports {rst rst_early}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_in*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 1.14 $path_inputs
set_load 1.51 $pixel_data_inputs
set_load 1.18 [get_ports pix_out_ready]
set_load 4.11 $sequencer_inputs
set_load 8.95 [get_ports field_rdata*]
set_load 3.82 [get_ports {rst rst_early}]
set_load 4.92 [get_ports scan_en]
set_load 0.51 [get_ports scan_in*]
set_load 0.28 [get_ports clk]
set_load 2.14 [get_ports pix_in_ready]
set_load 2.30 [get_ports {pix_out_valid pix_out_data* pix_out_sof pix_out_eol pix_out_sub pix_out_frame*}]
set_load 10.21 [get_ports {pass_sof_request pass_sof_frame* pass_done pass_dropped pass_format_error}]
set_load 16.21 [get_ports {field_req* field_addr*}]
set_load 15.67 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# BOUNDARY BUDGETS
# Each budget is the top's part of the flat path at SS before OCV, counted from the mean port-register clock
# of both levels, which the top balances to the pass's own. On an input the driving cell above adds the delay
# that its load brings, so that part of the top's buffer is taken off the budget and timed here instead.

# PIXEL INPUT, WEST
# Data inputs: the chip pins' 285 ps, 12 ps in the top's port buffer, 2 ps of wire across the gap and 3 ps kept
# back for the difference between the pass's own timing and flat timing.
set_input_delay {*}$core_edge -max 302 $pixel_data_inputs
set_input_delay {*}$core_edge -min 0 $pixel_data_inputs
set_input_delay {*}$core_edge -min 0 $path_inputs

# pix_in_ready is the AND of a registered space term and a sof term decided in the same cycle from
# pix_in_valid, pix_in_sof and pix_in_frame, through a 2-bit compare and an AND-OR gate. This one port-to-port
# path has 714 - 285 - 285 - 21 = 123 ps flat. The top's final layout takes, at the slower edge, 20.7, 21.0,
# 21.8 and 20.9 ps from the chip pins of pix_in_valid, pix_in_sof, pix_in_frame[0] and pix_in_frame[1] to the
# pass's pins, of which the driving cell times 1.5, 1.5, 2.2 and 1.6 ps here, and 19.3 ps from the pass's
# pix_in_ready pin to the chip pin. The 3 ps are kept back once, in the input budgets. This leaves the pass
# 714 - 21 - 307.3 - 304.3 = 81.4 ps from pix_in_frame[1], and in flat terms 123 - 20.9 - 19.3 - 3 = 79.8 ps.
set_input_delay {*}$core_edge -max 307.2 [get_ports pix_in_valid]
set_input_delay {*}$core_edge -max 307.5 [get_ports pix_in_sof]
set_input_delay {*}$core_edge -max 307.6 [get_ports {pix_in_frame[0]}]
set_input_delay {*}$core_edge -max 307.3 [get_ports {pix_in_frame[1]}]
set_output_delay {*}$core_edge -max 304.3 [get_ports pix_in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports pix_in_ready]

# The flow's timer also charges the port-to-port path the OCV on the reference register's clock, late at launch
# and early at capture (about 35 ps at SS), which sign-off's timer does not.

# PIXEL OUTPUT, EAST
# Outputs: the chip pins' 320 ps, 2 ps of wire and 19 ps in the top's output buffer.
# pix_out_ready: 320 ps at the chip pin, 12 ps in the top's port buffer and 2 ps of wire.
set pixel_outputs [get_ports {pix_out_valid pix_out_data* pix_out_sof pix_out_eol pix_out_sub pix_out_frame*}]
set_output_delay {*}$core_edge -max 344 $pixel_outputs
set_output_delay {*}$core_edge -min 0 $pixel_outputs
set_input_delay {*}$core_edge -max 337 [get_ports pix_out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports pix_out_ready]

# SEQUENCER, NORTH
# The controls come from sequencer registers in the middle band over buffered wire across the bank row. On
# the top's final layout they reach the pass's pins at most 146.5 ps after the mean register clock (pass_cfg[82],
# its last driver included). The weakest driver above adds about 34 ps here, so 125 ps keeps the 3 ps back and
# more. The pass's own outputs leave its registers, and the top has 400 ps for the same wire and the
# sequencer's decision behind it.
set_input_delay {*}$core_edge -max 125 $sequencer_inputs
set_input_delay {*}$core_edge -min 0 $sequencer_inputs
set sequencer_outputs [get_ports {pass_sof_request pass_sof_frame* pass_done pass_dropped pass_format_error}]
set_output_delay {*}$core_edge -max 400 $sequencer_outputs
set_output_delay {*}$core_edge -min 0 $sequencer_outputs

# FIELD PORT, NORTH
# Requests and addresses leave registers of the pass. The top needs about 90 ps of them: 25 ps of wire to the
# bank's pin channel, 20 ps in the request OR and address select, and the enable setup of the bank's input
# clock gate. Read data leave the banks' output registers behind their clock gates: 45 ps clock to output and
# 25 ps of wire. Both get far more than that, since the pass registers them straight at its pins.
set field_outputs [get_ports {field_req* field_addr*}]
set_output_delay {*}$core_edge -max 400 $field_outputs
set_output_delay {*}$core_edge -min 0 $field_outputs
set_input_delay {*}$core_edge -max 300 [get_ports field_rdata*]
set_input_delay {*}$core_edge -min 0 [get_ports field_rdata*]

# RESETS, SOUTH
# rst and rst_early leave the top's reset synchronizer through its test bypass and a buffer tree of the top:
# 45 ps clock to output, 20 ps in the bypass and about 100 ps of tree and wire.
set_input_delay {*}$core_edge -max 200 [get_ports {rst rst_early}]
set_input_delay {*}$core_edge -min 0 [get_ports {rst rst_early}]

# SCAN
# scan_en is static in functional operation, but is not held by case analysis here so that the flow also
# repairs the shift paths. It is bounded to one core cycle and gets no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# The scan chain ports carry nothing in functional operation. They are bounded to one core cycle so that
# no endpoint is left open; their budgets are those of the shift mode.
set_max_delay 714 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 714 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
