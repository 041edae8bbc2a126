# FABRIC SIDE
create_clock -name hclk -period 1250

# The response leaves through the AHB output budget of 625 ps; the rewired
# block's HREADYOUT and HRESP settle about 400 ps after the edge in release
# 1.2's routed top, the flop outputs within 150 ps.
set_input_delay -clock hclk 150 [get_ports {sync_reset regs_reset phase_valid_n error_second_n}]
set_input_delay -clock hclk 400 [get_ports {ready_regs resp_regs error_first}]
set_output_delay -clock hclk 700 [get_ports {hreadyout hresp}]

# HREADY comes in through the AHB input budget, and error_second_next ends
# at a flop's D.
set_input_delay -clock hclk 625 [get_ports hready]
set_output_delay -clock hclk 100 [get_ports error_second_next]

# CORE SIDE
create_clock -name clk -period 909
set_clock_groups -asynchronous -group hclk -group clk

set_input_delay -clock clk 150 [get_ports {core_reset fabric_seen cfg_waiting_n}]
set_input_delay -clock clk 300 [get_ports {tiles_ready take_any}]
set_output_delay -clock clk 500 [get_ports {take hold cfg_valid_next cfg_waiting_next}]

set_load 2 [all_outputs]
