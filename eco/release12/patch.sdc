create_clock -name clk -period 909 [get_ports clk]

# The release 1.1 routed top at SS, with its clock tree and derates, gives
# the dealer's register paths about 810 ps from the launching clock edge,
# so the uncertainty here stands for that loss as well as the 27 ps.
set_clock_uncertainty 100 [get_clocks clk]

# Inputs by when they settle at the dealer in release 1.1's routed top,
# after the launching edge: flop outputs under their added loads, beat
# credits at zero one gate later, each tile's src_level after its wire
# along the spine (tiles 2 and 5 stand furthest east), and history[0]'s
# next value at the end of the deal.
set_input_delay -clock clk 150 [get_ports {reset history_n* ends_ahead_n*}]
set_input_delay -clock clk 190 [get_ports no_credit*]
set_input_delay -clock clk 300 [get_ports {level[0] level[1] level[2] level[3] level[4] level[5] level[6] level[7] level[8] level[9]}]
set_input_delay -clock clk 400 [get_ports {level[1?]}]
set_input_delay -clock clk 550 [get_ports {level[2?]}]
set_input_delay -clock clk 300 [get_ports {level[3?]}]
set_input_delay -clock clk 400 [get_ports {level[4?]}]
set_input_delay -clock clk 575 [get_ports {level[5?]}]
set_input_delay -clock clk 700 [get_ports dealt*]

# The outputs take the place of beat_ok in the tile choice, which needs it
# within a gate or two of the credits at zero.
set_output_delay -clock clk 560 [all_outputs]
set_load 2 [all_outputs]
