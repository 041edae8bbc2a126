# UNIT CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# REGISTERED BOUNDARY
# A trial unit sits between pipeline registers, so each input is driven
# straight from a flop and each output goes straight into one.
set unit_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell DFFHQNx1_ASAP7_75t_R -from_pin CLK -pin QN $unit_inputs
set_load 1 [all_outputs]
set_input_delay 0 -clock clk $unit_inputs
set_output_delay 25 -clock clk [all_outputs]                 ;# setup of the capturing flop
