create_clock -name clk -period 909 [get_ports clk]

# Inputs by when they settle at the dealer in release 1.1's routed top at
# SS, against the new flops' clock: flop outputs early, beat credits at zero
# one gate later, the tiles' src_level after its wire along the spine, and
# history[0]'s next value at the end of the deal.
set_input_delay -clock clk 250 [get_ports {reset history_n* beat_n* ends_ahead_n*}]
set_input_delay -clock clk 300 [get_ports no_credit*]
set_input_delay -clock clk 650 [get_ports level*]
set_input_delay -clock clk 800 [get_ports dealt*]

# The outputs take the place of beat_ok in the tile choice, which needs it
# early: one gate after no_credit.
set_output_delay -clock clk 560 [all_outputs]
set_load 2 [all_outputs]
