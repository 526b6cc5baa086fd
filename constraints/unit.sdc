# Clock of a unit synthesized alone for the trial counts, in ps. Ports are timed at the edge.
create_clock -name clk -period 740 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
