# TILE EDGE REPAIR
# The tiles' power rails and their via stacks at the rows next to the
# tile's outline reach up to 23 nm past it, on M1 to M5, while the tile's
# abstract stops at the outline. The top's router therefore laid wires too
# close to them. Each such shape becomes an obstruction of the top, every
# net whose wiring breaks the router's spacing rules against one loses its
# wiring, and the router lays those nets again from incremental global
# routes. No cell moves. Reads EDGE_START, the ECO's routed top, and writes
# 5_route.odb, which the finishing stage reads.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
read_db $::env(EDGE_START)
set ::clock_tree_built 1
read_sdc $::env(LAMONE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc edge_report {what} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 950 [format "%s, %s corner: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $what $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

# The start is extracted again with its fill in place, as the finishing
# stage will see it, so that both reports below count the same.
proc edge_extract {results} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/5_edges.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_edges.spef
  }
}

edge_extract $results
edge_report "before the edge repair"

# NETS TOO CLOSE
# A wire or via breaks the router's rules against such a shape where it
# comes closer than the layer's spacing (18 nm on M1 to M3, 24 nm on M4 and
# M5), closer than 20 nm corner to corner on M1 to M3, or closer than 25 nm
# with an edge under 25 nm (a line end) facing the shape. A via counts with
# its enclosure on each of its two metal layers.
proc nm {dbu value} {
  return [expr {round($value * $dbu / 1000.0)}]
}
set spacing [dict create M1 [nm $dbu 18] M2 [nm $dbu 18] M3 [nm $dbu 18] M4 [nm $dbu 24] M5 [nm $dbu 24]]
set corner [dict create M1 [nm $dbu 20] M2 [nm $dbu 20] M3 [nm $dbu 20] M4 [nm $dbu 24] M5 [nm $dbu 24]]
set line_end [nm $dbu 25]

proc breaks {box shape rule corner line_end} {
  lassign $box ax1 ay1 ax2 ay2
  lassign $shape bx1 by1 bx2 by2
  set dx [expr {max($bx1 - $ax2, $ax1 - $bx2, 0)}]
  set dy [expr {max($by1 - $ay2, $ay1 - $by2, 0)}]
  if {$dx > 0 && $dy > 0} {
    return [expr {hypot($dx, $dy) < $corner}]
  }
  set gap [expr {max($dx, $dy)}]
  if {$gap < $rule} {
    return 1
  }
  # The facing edges: horizontal ones where the two are apart in y.
  if {$dy > 0} {
    set edges [list [expr {$ax2 - $ax1}] [expr {$bx2 - $bx1}]]
  } else {
    set edges [list [expr {$ay2 - $ay1}] [expr {$by2 - $by1}]]
  }
  return [expr {$gap < $line_end && min([lindex $edges 0], [lindex $edges 1]) < $line_end}]
}

proc near {box band} {
  lassign $box ax1 ay1 ax2 ay2
  foreach zone $band {
    lassign $zone bx1 by1 bx2 by2
    if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
      return 1
    }
  }
  return 0
}

# SHAPES PAST THE TILES
# tile_edges.py lists them in microns of the tile's frame; each tile's
# placement takes them into the top's frame, where each becomes an
# obstruction and has a zone around it that the rules above can reach.
source $::env(EDGE_SHAPES)
set obstructions {}
set edge_boxes {}
set band {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gat_tile"} {
    continue
  }
  set transform [$inst getTransform]
  foreach item $tile_edge_shapes {
    lassign $item layer_name x1 y1 x2 y2
    set box [odb::Rect]
    $box init [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    $transform apply $box
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend edge_boxes $layer_name $placed
    lappend band [list [expr {[$box xMin] - $line_end}] [expr {[$box yMin] - $line_end}] \
      [expr {[$box xMax] + $line_end}] [expr {[$box yMax] + $line_end}]]
  }
}
utl::info FLW 981 "[llength $obstructions] obstructions at the tiles' edges."

proc nets_too_close {block edge_boxes band spacing corner line_end} {
  set too_close {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set bbox [$wire getBBox]
    if {![near [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $band]} {
      continue
    }
    set pieces {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        lappend pieces [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend pieces [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
    foreach piece $pieces {
      set layer_name [lindex $piece 0]
      if {![dict exists $edge_boxes $layer_name]} {
        continue
      }
      foreach edge_box [dict get $edge_boxes $layer_name] {
        if {[breaks [lrange $piece 1 4] $edge_box [dict get $spacing $layer_name] [dict get $corner $layer_name] \
               $line_end]} {
          dict set too_close [$net getName] [list $net $layer_name]
        }
      }
    }
  }
  return $too_close
}

set too_close [nets_too_close $block $edge_boxes $band $spacing $corner $line_end]
dict for {name item} $too_close {
  utl::info FLW 984 "[lindex $item 1]: $name too close to a tile's edge shape."
}
utl::info FLW 982 "[dict size $too_close] nets routed again."

# ROUTING AGAIN
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
foreach item [dict values $too_close] {
  odb::dbWire_destroy [[lindex $item 0] getWire]
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_edges_drc.rpt -verbose 1
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_edges_antennas.log]
utl::info FLW 983 "$antennas antenna violations after the edge repair."
set violations [detailed_route_num_drvs]
set left [nets_too_close $block $edge_boxes $band $spacing $corner $line_end]
if {$violations > 0 || [dict size $left] > 0} {
  utl::error FLW 985 "After the edge repair: $violations router violations,\
    [dict size $left] nets still too close to a tile's edge shapes ([dict keys $left])."
}

# The obstructions go once the nets are routed. The tiles' own shapes stand
# for them in the GDS, and the DEF that sign-off reads would not carry them.
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

edge_extract $results
edge_report "after the edge repair"

write_db $results/5_route.odb
