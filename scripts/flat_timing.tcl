proc fail_run {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

# ONE LEVEL BEFORE ROUTING
# The netlist of a placed database and its wires as the placement gives
# them, in a session of their own.
if {[info exists ::env(FLAT_ESTIMATE_DB)]} {
  foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
  }
  read_db $::env(FLAT_ESTIMATE_DB)
  source $::env(CHECK_RC)
  write_verilog $::env(FLAT_ESTIMATE_NETLIST)
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_SPEF)
  if {![file readable $::env(FLAT_ESTIMATE_SPEF)]} {
    fail_run "no parasitics written for $::env(FLAT_ESTIMATE_DB)"
  }
  exit 0
}

set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 5}]
set start [clock seconds]

# With FLAT_TILE_VIEW the top is timed alone, each tile by its Liberty view
# of the corner, as sign-off times it; otherwise flat, with the tile netlist.
set alone [expr {[info exists ::env(FLAT_TILE_VIEW)] && $::env(FLAT_TILE_VIEW) ne ""}]
set tile_source [expr {$alone ? $::env(FLAT_TILE_VIEW) : $::env(FLAT_TILE_NETLIST)}]
foreach file [concat $::env(FLAT_LIBERTY) $tile_source $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    fail_run "missing input $file"
  }
}

# DESIGN
# The tile netlist goes first, so that every gat_tile instance of the top
# links to it and keeps its hierarchy for the tile's parasitics.
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
if {$alone} {
  read_liberty $tile_source
} else {
  read_verilog $tile_source
}
read_verilog $::env(FLAT_TOP_NETLIST)
# OpenSTA keeps the hierarchy as it links; OpenROAD needs -hier for it.
if {[llength [info commands read_db]]} {
  link_design -hier gat_top
} else {
  link_design gat_top
}

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "gat_tile"} {
    lappend tiles [get_full_name $cell]
  }
}
set tiles [lsort $tiles]
if {[llength $tiles] != 6} {
  fail_run "[llength $tiles] gat_tile instances linked, six expected"
}

# CONSTRAINTS
# A layout with a built tree is timed with propagated clocks, and the SDC
# then measures its port budgets from the mean register arrival.
if {$::env(FLAT_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_TREE)} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A level without a SPEF is timed without wires.
foreach spef [list $::env(FLAT_TILE_SPEF) $::env(FLAT_TOP_SPEF)] {
  if {$spef ne "" && ![file readable $spef]} {
    fail_run "missing parasitics $spef"
  }
}
if {!$alone && $::env(FLAT_TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
}
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
with_output_to_variable annotation {report_parasitic_annotation}
set unannotated 0
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value]} {
    fail_run "slack not reported ($value)"
  }
}

puts ""
if {$alone} {
  puts "Timing of gat_top alone with [llength $tiles] tile views, corner $corner"
} else {
  puts "Flat timing of gat_top with [llength $tiles] tile netlists, corner $corner"
}
puts "  top netlist   $::env(FLAT_TOP_NETLIST)"
puts "  tile          $tile_source"
puts "  parasitics    $parasitics ($unannotated drivers without)"
puts "  clocks        [expr {$::env(FLAT_TREE) ? "propagated" : "ideal"}]"
puts ""
puts [format "  setup  WNS %9.2f ps  TNS %11.2f ps" $setup_wns $setup_tns]
puts [format "  hold   WNS %9.2f ps  TNS %11.2f ps" $hold_wns $hold_tns]

# PATHS BY KIND
# A path into a latch that borrows shows zero slack, which hides the margin
# of the rest, so the worst path between edge-triggered registers is shown
# apart from the worst path into and out of a latch.
set flops [all_registers -edge_triggered]
set latches [all_registers -level_sensitive]
proc worst_path {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
              -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return [list "" "none"]
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] \
            "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"]
}
puts ""
puts "  worst path by kind ([llength $latches] latches)"
set by_kind {}
foreach {label delay from to} [list \
    "setup, flop to flop" max $flops $flops \
    "hold,  flop to flop" min $flops $flops] {
  lassign [worst_path $delay -from $from -to $to] slack path
  if {$slack eq ""} {
    fail_run "no $label path found"
  }
  puts [format "    %-22s %9.2f ps  %s" $label $slack $path]
  dict set by_kind $label $slack
}
if {[llength $latches]} {
  foreach {label delay args} [list \
      "setup, into a latch" max [list -to $latches] \
      "setup, out of a latch" max [list -from $latches] \
      "hold,  into a latch" min [list -to $latches] \
      "hold,  out of a latch" min [list -from $latches]] {
    lassign [worst_path $delay {*}$args] slack path
    puts [format "    %-22s %9s ps  %s" $label [expr {$slack eq "" ? "--" : [format %.2f $slack]}] $path]
  }
}

# PATHS ACROSS A TILE BOUNDARY
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    if {[get_name $pin] eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend tile_inputs $pin
    } else {
      lappend tile_outputs $pin
    }
  }
}

proc boundary_paths {title delay pins count} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count $count \
              -endpoint_path_count 1 -sort_by_slack]
  puts ""
  puts "  $title"
  if {[llength $ends] == 0} {
    puts "    none"
    return {}
  }
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    puts [format "    %9.2f ps  %s -> %s" [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  return [lindex $ends 0]
}

set worst {}
foreach {title delay pins} [list \
    "setup, out of a tile" max $tile_outputs \
    "setup, into a tile" max $tile_inputs \
    "hold, out of a tile" min $tile_outputs \
    "hold, into a tile" min $tile_inputs] {
  set end [boundary_paths $title $delay $pins $path_count]
  if {$end ne ""} {
    lappend worst [list $delay $end $pins]
  }
}

# Full reports of the worst crossing each way go to the run's folder.
if {[info exists ::env(FLAT_REPORT)]} {
  set report $::env(FLAT_REPORT)
  file delete $report
  foreach entry $worst {
    lassign $entry delay end pins
    report_checks -through $pins -path_delay $delay -group_path_count 1 \
      -fields {capacitance slew fanout} -format full_clock >> $report
  }
  puts ""
  puts "  worst crossing paths in full: $report"
}

# VERDICT
puts ""
puts [format "Timing took %d s" [expr {[clock seconds] - $start}]]
set problems {}
if {$setup_wns < 0} {
  lappend problems [format "setup WNS %.2f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend problems [format "hold WNS %.2f ps" $hold_wns]
}
if {$parasitics ne "extracted"} {
  lappend problems "parasitics are $parasitics, not extracted from the routed layouts"
}
set what [expr {$alone ? "$corner, top alone" : $corner}]
if {[llength $problems]} {
  puts "FLAT TIMING FAIL ($what): [join $problems {; }]"
  exit 1
}
puts "FLAT TIMING PASS ($what)"
exit 0
