# RELEASE 1.2 ECO OF THE TOP
# Release 1.1's routed top (ECO_START) takes the dealer cap's patch as
# ECO_PLAN gives it (eco_plan_top.py): new cells are placed at their seeds
# and legalized with every old cell locked, only the nets whose pins changed
# are routed again, and timing is repaired only if the ECO left a miss.
# Writes 5_route.odb of this variant, which the flow's finishing stage then
# takes to 6_final and the GDS.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(LAMONE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_extract {results name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/$name.spef
  }
}

proc eco_report {what} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 950 [format "%s, %s corner: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $what $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

proc eco_connections {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# The start's own extraction, from the flow's finishing stage.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join [file dirname $::env(ECO_START)] 6_final.spef]
}
eco_report "release 1.1"

# STATE BEFORE
set masters_before {}
set places_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER* [$inst getName]]} {
    continue
  }
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [$inst getLocation]
}
set connections_before [eco_connections $block]

# NETLIST EDITS
source $::env(ECO_PLAN)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental

foreach net $eco_new_nets {
  if {[$block findNet $net] ne "NULL"} {
    utl::error FLW 961 "ECO net $net already exists."
  }
  odb::dbNet_create $block $net
}
foreach cell $eco_cells {
  lassign $cell name master_name x y
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 962 "No master $master_name for $name."
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "Instance $name could not be made."
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach connection $eco_connections {
  lassign $connection name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    utl::error FLW 964 "Cannot connect $name/$pin to $net_name."
  }
  $iterm connect $net
}
foreach move $eco_rewire {
  lassign $move name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    utl::error FLW 965 "Cannot move $name/$pin to $net_name."
  }
  $iterm disconnect
  $iterm connect $net
}
global_connect

# LEGALIZATION
# Old cells stay locked, so that their wires still reach their pins; the
# new cells take free sites near their seeds.
# A cell that changed only its threshold voltage keeps its footprint and
# counts as old here.
proc same_footprint {name masters inst} {
  if {![dict exists $masters $name]} {
    return 0
  }
  set before [[ord::get_db] findMaster [dict get $masters $name]]
  set after [$inst getMaster]
  return [expr {[$before getWidth] == [$after getWidth] && [$before getHeight] == [$after getHeight]
                && [regsub {_ASAP7_75t_\w+$} [$before getName] {}] eq [regsub {_ASAP7_75t_\w+$} [$after getName] {}]}]
}

proc legalize_new {block masters} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[same_footprint $name $masters $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new $block $masters_before

# Nets whose pins changed, or whose cells changed size, lose their wires;
# the router lays them again from the incremental global routes. A swap of
# threshold voltage leaves every pin where it was.
proc eco_route {block connections_before masters_before} {
  set touched {}
  dict for {name pins} [eco_connections $block] {
    if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && ![same_footprint $name $masters_before $inst]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  utl::info FLW 966 "[dict size $touched] nets routed again."
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log]
  utl::info FLW 968 "$antennas antenna violations after the ECO's routing."
  return [dict keys $touched]
}

set routed [eco_route $block $connections_before $masters_before]
eco_extract $results 5_eco
eco_report "after the ECO"

# REPAIR
# Only where the ECO left a miss: slew and load limits, hold with the
# flow's margin, then setup. Every cell of release 1.1 is held, so that the
# repair sizes and buffers the new logic alone and no old cell moves. Where
# setup still misses, old cells may then change their threshold voltage
# alone, which keeps their place and wires.
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 5}]
# Setup is repaired 5 ps past zero, since the repaired nets are timed on
# estimates until they are routed again.
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 5}]
# The scan enable's tree, which the functional SDC holds constant, is
# counted and repaired too: the new flops load one of its leaves, and
# sign-off checks its slew in every mode.
unset_case_analysis [get_ports scan_en]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_case_analysis 0 [get_ports scan_en]
utl::info FLW 969 "$electrical slew and load violations after the ECO."
# A second round starts from the routed and extracted result of the first.
for {set round 1} {$round <= 2 && ([worst_slack -min] < $hold_margin || [worst_slack -max] < 0 || $electrical > 0)} \
    {incr round} {
  set connections_repair [eco_connections $block]
  set masters_repair {}
  set held {}
  foreach inst [$block getInsts] {
    dict set masters_repair [$inst getName] [[$inst getMaster] getName]
    if {[dict exists $masters_before [$inst getName]]} {
      lappend held $inst
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  remove_fillers
  global_route -start_incremental
  if {[env_var_exists_and_non_empty LAMONE_ECO_SETTINGS]} {
    source $::env(LAMONE_ECO_SETTINGS)
  }
  if {$electrical > 0} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
  }
  if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_cell_moves -verbose
  }
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -verbose
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -verbose
  }
  legalize_new $block $masters_repair
  lappend routed {*}[eco_route $block $connections_repair $masters_repair]
  eco_extract $results 5_eco
  eco_report "after repair round $round"
  unset_case_analysis [get_ports scan_en]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
}

if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect

# RECORD
# What the ECO changed, against the state before it. Wires and layers are
# compared from the DEFs (eco_record_top.py).
set added 0
set resized 0
set moved 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
    continue
  }
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $places_before $name] ne [$inst getLocation]} {
    incr moved
  } else {
    incr kept
  }
}
set removed 0
dict for {name master} $masters_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
utl::info FLW 967 "ECO: $added instances added, $removed removed, $resized resized, $moved moved, $kept unchanged;\
  [llength [lsort -unique $routed]] nets routed again."

write_db $results/5_route.odb
