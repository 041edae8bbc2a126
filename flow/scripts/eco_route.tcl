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

# Instances and signal connections before the repair, to find what it
# added, resized, removed or rewired (pin swaps, rebuilt logic).
set block [ord::get_db_block]
proc eco_connections {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[[$iterm getInst] getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set connections_before [eco_connections $block]

# Repair against the extracted parasitics, before the router's own
# estimates take over for the nets it reroutes: slew and load limits with a
# margin (a buffer tree of scan_en left ten pins 18 ps over the slew limit
# at SS), then hold, then setup.
# PORT BUFFERS
# With ECO_PORT_BUFFERS = 1, every signal input port drives buffers or
# inverters alone. Timing repair can fold a port's buffer into the logic
# behind it (a remapped AND gate on ahb_hwrite in the final top's first
# layout); such a port gets a buffer again, placed at the port and
# legalized with the other new cells below.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set rebuffered 0
set port_bterms [expr {[env_var_exists_and_non_empty ECO_PORT_BUFFERS] && $::env(ECO_PORT_BUFFERS) ? [$block getBTerms] : {}}]
foreach bterm $port_bterms {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set buffered 1
  foreach iterm $loads {
    if {![regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} {
    continue
  }
  set stem "port_buffer_[regsub -all {\W} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block $port_buffer $stem]
  set inner [odb::dbNet_create $block "${stem}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr rebuffered
}
if {$rebuffered > 0} {
  utl::info FLW 953 "$rebuffered input ports buffered again."
}

# With ECO_SCAN_EN_FREE = 1 the repair also sees the scan enable's buffer
# tree, which the functional SDC holds constant, so that no slew is computed
# for it, while sign-off checks its slew in every mode.
set scan_en_free [expr {[env_var_exists_and_non_empty ECO_SCAN_EN_FREE] && $::env(ECO_SCAN_EN_FREE)}]
if {$scan_en_free} {
  unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin 10 -cap_margin 10
if {$scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}
if {[worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
}
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -verbose
}

# Nets whose pins changed lose their wires; the router lays them again from
# the incremental global routes.
set touched {}
dict for {name pins} [eco_connections $block] {
  if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
# A repair that is taken back can still leave its nets without wires.
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] $net
  }
}
utl::info FLW 952 "[dict size $touched] nets routed again after the ECO."
if {[dict size $touched] == 0} {
  utl::info FLW 951 "No ECO needed."
} else {
  remove_fillers
  global_route -start_incremental
  # Only new and changed cells move: the rest stay locked while the new
  # ones are legalized, so that their wires still reach their pins.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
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
