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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# BOUNDARY BUDGETS
# Each budget is the top's part of the flat path at SS before OCV, counted from the mean port-register clock
# of both levels, which the top balances to the pass's own, and at least 3 ps more, kept back for the difference
# between the pass's own timing and flat timing. The driving cell times only the load of a top buffer in front
# of an input, not its own 12 ps.

# PIXEL INPUT, WEST
# Inputs: the chip pins' 285 ps, 12 ps in the top's port buffer and 2 ps of wire across the gap.
# pix_in_ready: 285 ps at the chip pin, 2 ps of wire and 19 ps in the top's output buffer, with nothing kept
# back: its one tight path is the port-to-port path below, which is one path across the boundary and keeps its
# 3 ps back once, in the input budget. Its path from the registered space term has over 250 ps to spare.
set pixel_inputs [get_ports {pix_in_valid pix_in_data* pix_in_sof pix_in_eol pix_in_sub pix_in_frame*}]
set_input_delay {*}$core_edge -max 302 $pixel_inputs
set_input_delay {*}$core_edge -min 0 $pixel_inputs
set_output_delay {*}$core_edge -max 306 [get_ports pix_in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports pix_in_ready]

# pix_in_ready is the AND of a registered space term and a sof term decided in the same cycle from
# pix_in_valid, pix_in_sof and pix_in_frame, through a 4:1 select and two gates. This one port-to-port path has
# 714 - 285 - 285 - 21 = 123 ps flat, of which the budgets above leave the pass 714 - 302 - 306 - 21 = 85 ps
# with its own port buffers. The flow's timer also charges it the OCV on the reference register's clock, late at
# launch and early at capture (about 35 ps at SS), which sign-off's timer does not.

# PIXEL OUTPUT, EAST
# Outputs: the chip pins' 320 ps, 2 ps of wire and 19 ps in the top's output buffer.
# pix_out_ready: 320 ps at the chip pin, 12 ps in the top's port buffer and 2 ps of wire.
set pixel_outputs [get_ports {pix_out_valid pix_out_data* pix_out_sof pix_out_eol pix_out_sub pix_out_frame*}]
set_output_delay {*}$core_edge -max 344 $pixel_outputs
set_output_delay {*}$core_edge -min 0 $pixel_outputs
set_input_delay {*}$core_edge -max 337 [get_ports pix_out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports pix_out_ready]

# SEQUENCER, NORTH
# The controls come from sequencer registers in the middle band: about 45 ps clock to output and 70 ps of
# buffered wire over the bank row, 115 ps. The pass's own outputs leave its registers, and the top has 400 ps
# for the same wire and the sequencer's decision behind it.
set sequencer_inputs [get_ports {pass_sof_grant pass_unity pass_cfg* pass_frame*}]
set_input_delay {*}$core_edge -max 150 $sequencer_inputs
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
