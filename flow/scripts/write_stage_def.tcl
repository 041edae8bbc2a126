# Writes a saved stage as DEF and Verilog, for the checks and tools that
# read no database of the router's (STAGE_NAME: 5_route, ...).
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE_NAME).def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/$::env(STAGE_NAME).v
