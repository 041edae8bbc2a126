# ROUTED ECO
# The last repair, on the routed database with extracted parasitics: hold
# (and any setup) misses that global-route estimates did not show are
# mended by sizing and buffers, and only the nets that changed are routed
# again. Reads 5_route.odb, keeps it as 5_3_route_pre_eco.odb and writes the
# result back to 5_route.odb, which the finishing stage reads.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
read_db $results/5_route.odb
file copy -force $results/5_route.odb $results/5_3_route_pre_eco.odb
set ::clock_tree_built 1
read_sdc $::env(LAMONE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_extract {results} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/5_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_eco.spef
  }
}

proc eco_report {what} {
  utl::info FLW 950 [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $what \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

eco_extract $results
eco_report "routed"

set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 5}]
if {[worst_slack -min] >= $hold_margin && [worst_slack -max] >= 0} {
  utl::info FLW 951 "No ECO needed."
} else {
  # Instances before the repair, to find what it added or changed.
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # Repair against the extracted parasitics, before the router's own
  # estimates take over for the nets it reroutes.
  if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
  }
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0 -verbose
  }
  remove_fillers
  global_route -start_incremental
  detailed_placement
  check_placement -verbose

  # Nets on new or changed cells lose their wires; the router lays them
  # again from the incremental global routes.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 952 "[dict size $touched] nets routed again after the ECO."
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  eco_extract $results
  eco_report "after the ECO"
}
write_db $results/5_route.odb
