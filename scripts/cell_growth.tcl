# CELL GROWTH AFTER PLACEMENT
# Standard cells of a level's saved stages, by where each came from, against
# the placed stage: the tree's buffers, repair buffers, hold buffers, and
# cells resized in place. Utilization is the specification's: standard-cell
# area, taps, fill and decap aside, over the core less the macros.
# GROWTH_RESULTS names the results folder and GROWTH_STAGES the stages, the
# placed one first.

proc fail_run {message} {
  puts "CELL GROWTH FAIL: $message"
  exit 1
}

set results $::env(GROWTH_RESULTS)
set stages $::env(GROWTH_STAGES)
foreach stage $stages {
  if {![file readable $results/$stage.odb]} {
    fail_run "missing $results/$stage.odb"
  }
}

proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP|FILLERxp5)} [$master getName]]
}

# Where a cell came from, by the name that the step gave it.
proc origin {name} {
  if {[regexp {^(clkbuf|clkload|clknet|cts_)} $name] || [regexp {^delaybuf} $name]} {
    return tree
  }
  if {[regexp {^hold} $name]} {
    return hold
  }
  if {[regexp {^(remap|split|rebuffer|wire|max_cap|max_length|load_slew|buffer|fanout|gate_clone|input|output|place|rsz|repair|eco)} $name]} {
    return repair
  }
  return other
}

set rows {}
set placed {}
foreach stage $stages {
  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} {
    ord::clear
  }
  read_db $results/$stage.odb
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
  set macro_area 0.0
  set cells [dict create]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[is_physical $master]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] $size]
    set area [expr {$area + $size}]
  }
  set counts [dict create tree {0 0.0} hold {0 0.0} repair {0 0.0} other {0 0.0} resized {0 0.0} removed {0 0.0}]
  if {$placed ne ""} {
    dict for {name entry} $cells {
      lassign $entry master size
      if {[dict exists $placed $name]} {
        lassign [dict get $placed $name] old_master old_size
        if {$old_master ne $master} {
          lassign [dict get $counts resized] n a
          dict set counts resized [list [incr n] [expr {$a + $size - $old_size}]]
        }
        continue
      }
      set kind [origin $name]
      lassign [dict get $counts $kind] n a
      dict set counts $kind [list [incr n] [expr {$a + $size}]]
    }
    dict for {name entry} $placed {
      if {![dict exists $cells $name]} {
        lassign [dict get $counts removed] n a
        dict set counts removed [list [incr n] [expr {$a - [lindex $entry 1]}]]
      }
    }
  } else {
    set placed $cells
  }
  set utilization [expr {100.0 * $area / ($core_area - $macro_area)}]
  lappend rows [list $stage [dict size $cells] $area $utilization $counts]
}

set format "%-12s %8s %10s %6s   %-14s %-14s %-14s %-14s %-14s %-14s"
puts [format $format stage cells "area um2" util "tree" "repair" "hold" "other new" "resized" "removed"]
foreach row $rows {
  lassign $row stage count area utilization counts
  set parts {}
  foreach kind {tree repair hold other resized removed} {
    lassign [dict get $counts $kind] n a
    lappend parts [format "%5d %+8.1f" $n $a]
  }
  puts [format $format $stage $count [format %.1f $area] [format %.1f%% $utilization] {*}$parts]
}
puts "Each column after the utilization gives cells and um2 against [lindex $stages 0]."
puts "CELL GROWTH DONE"
exit 0
