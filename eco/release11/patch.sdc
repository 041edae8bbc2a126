create_clock -name clk -period 909 [get_ports clk]
set_input_delay -clock clk 150 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay -clock clk 450 [all_outputs]
set_load 2 [all_outputs]
