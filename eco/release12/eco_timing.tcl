# TIMING OF ONE MODE
# Setup and hold of a routed top (TIMING_DB with its extracted TIMING_SPEF)
# at the slow and the fast corner under one mode's SDC (TIMING_SDC), one
# line a corner, then the worst paths. Each mode needs a session of its own.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

set out [open $::env(TIMING_REPORT) w]
foreach corner $::env(CORNERS) {
  puts $out [format "timing %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
    $::env(TIMING_MODE) $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $out
report_checks -path_delay max -group_path_count 4 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 4 -endpoint_path_count 1 -digits 1
