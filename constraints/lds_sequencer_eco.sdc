# CLOCK
create_clock -name core_clk -period 714 [get_ports clk]

# REGISTER PINS
# The patch sits between registers of the released netlist: its inputs are their outputs, and its outputs go to
# their data pins, so each side keeps about a third of the period for the wires and the register.
set_input_delay 240 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 240 -clock core_clk [all_outputs]
set_load 2 [all_outputs]
