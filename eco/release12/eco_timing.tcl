# TIMING OF ONE MODE AT ONE CORNER
# Setup and hold of a routed top (TIMING_DB with its extracted TIMING_SPEF)
# under one mode's SDC (TIMING_SDC), with only the Liberty of the flow's
# CORNER read, so that no other corner's views leak into the figures. One
# line for the figures, then the worst paths.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

set out [open $::env(TIMING_REPORT) w]
puts $out [format "timing %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
  $::env(TIMING_MODE) $::env(TIMING_CORNER) [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min] [total_negative_slack -min]]
close $out

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1

# New registers and cells of the ECO (ECO_CELLS, release 1.2's by default)
set new_flops [get_cells -quiet {u_dealer.below_cap*}]
if {[llength $new_flops]} {
  report_checks -path_delay max -to $new_flops -digits 1
  report_checks -path_delay min -to $new_flops -digits 1
}
set eco_cells [expr {[info exists ::env(ECO_CELLS)] ? $::env(ECO_CELLS) : "eco12_*"}]
set eco_pins [get_pins -quiet $eco_cells/*]
if {[llength $eco_pins]} {
  report_checks -path_delay max -through $eco_pins -digits 1
  report_checks -path_delay min -through $eco_pins -digits 1
}
