# CLOCKS
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# PORTS
# In shift mode every port has a 2.0 ns budget.
set core_inputs [get_ports {pix_in_valid pix_in_data* pix_in_sof pix_in_eol pix_in_sub pix_in_frame* pix_out_ready
                            pass_sof_grant pass_unity pass_cfg* pass_frame* field_rdata* rst rst_early scan_in*}]
set core_outputs [get_ports {pix_in_ready pix_out_valid pix_out_data* pix_out_sof pix_out_eol pix_out_sub pix_out_frame*
                             pass_sof_request pass_sof_frame* pass_done pass_dropped pass_format_error field_req*
                             field_addr* scan_out*}]
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
