# PORT BUDGETS (ps)
# Shift keeps the functional budgets, which the slow clock meets with room.
set input_budget   600                  ;# top register, spine wire, tile pin
set grant_budget   500                  ;# top grant register and its spine wire, measured at 212 ps
set output_budget  600                  ;# tile pin, spine wire, top register setup
set request_budget 632                  ;# tile pin, spine wire, arbiter, grant register setup

# SHIFT CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# SCAN
# Shift mode holds scan shift on, so every scan flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# The top's buffers drive every input. The timing views are written without
# the driver line, so that no arc carries the driver's delay.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [delete_from_list [all_inputs] [get_ports {clk xbar_grant}]]
set registered_outputs [delete_from_list [all_outputs] [get_ports {xbar_req_*}]]

set_input_delay {*}$outside -max $input_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_input_delay {*}$outside -max $grant_budget [get_ports xbar_grant]
set_input_delay {*}$outside -min 0 [get_ports xbar_grant]
set_output_delay {*}$outside -max $output_budget $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs
set_output_delay {*}$outside -max $request_budget [get_ports {xbar_req_*}]
set_output_delay {*}$outside -min 0 [get_ports {xbar_req_*}]
