# STAGE REPORT
# Worst setup and hold paths of one saved stage, at every corner the flow
# defines. REPORT_STAGE names the stage (4_cts, 5_1_grt, ...); the report
# goes to the flow's reports folder as REPORT_STAGE_paths.rpt.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(LAMONE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[string match 5_route* $stage] || [string match 6_* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set out [open $::env(REPORTS_DIR)/${stage}_paths.rpt w]
puts $out "setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
puts $out "hold WNS [format %.1f [worst_slack -min]] ps, TNS [format %.1f [total_negative_slack -min]] ps"
close $out
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $::env(REPORTS_DIR)/${stage}_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $::env(REPORTS_DIR)/${stage}_paths.rpt
report_clock_skew >> $::env(REPORTS_DIR)/${stage}_paths.rpt
