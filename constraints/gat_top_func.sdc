# PORT BUDGETS (ps)
# Ingress, egress and AHB-Lite budgets are the specification's, for both
# directions of each interface. In functional mode the scan pins carry
# nothing that the chip reads (shift is timed in its own mode), so they keep
# only a small outside share: the chains end in the farthest tile, up to
# 480 um from the scan pins on the west edge.
set ingress_budget 364
set egress_budget  409
set ahb_budget     625
set core_scan_budget   100
set fabric_scan_budget 100
set crossing_bound 909                  ;# one core period, the shorter of the two

# CORE CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# FABRIC CLOCK
create_clock -name hclk -period 1250 [get_ports hclk]
set_clock_uncertainty -setup 38 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# CROSSINGS
# clk and hclk are asynchronous. Every path between them ends on a two-flop
# synchronizer or on a held word that a synchronized toggle qualifies, so it
# keeps a bound of one core period and is not checked for hold.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] ;# into hclk synchronizers and held words
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] ;# into clk synchronizers and held words
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk] ;# asynchronous crossing, bounded above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk] ;# asynchronous crossing, bounded above

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# SCAN
# Functional mode holds scan shift off. Shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# RESET PINS
# Both resets assert asynchronously at their synchronizers, so each pin keeps
# a bound of one core period to the synchronizer's clear and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n hrst_n}] ;# reset pins to their synchronizers
set_false_path -hold -from [get_ports {rst_n hrst_n}] ;# asynchronous reset assertion, bounded above

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# INGRESS
set_input_delay {*}$core -max $ingress_budget [get_ports {in_valid in_data*}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data*}]
set_output_delay {*}$core -max $ingress_budget [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# EGRESS
set_input_delay {*}$core -max $egress_budget [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max $egress_budget [get_ports {out_valid out_data* out_last}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data* out_last}]

# AHB-LITE
set_input_delay {*}$fabric -max $ahb_budget [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max $ahb_budget [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# RESETS AND SCAN
set_input_delay {*}$core 0 [get_ports {rst_n scan_en}]
set_input_delay {*}$fabric 0 [get_ports hrst_n]
set_input_delay {*}$core -max $core_scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_in[6]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$core -max $core_scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_out[6]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[6]}]
