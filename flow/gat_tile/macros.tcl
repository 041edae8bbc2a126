set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set channel 6.0                         ;# logic channel in front of every pin edge
set site_width 0.054
set m4_offset 0.012                     ;# macro pins are on M4, which runs horizontally
set m4_pitch 0.048
set m5_offset 0.012                     ;# vertical M5 tracks, which reach the pins by V4
set m5_pitch 0.048
set m5_phase 0.018                      ;# an M5 track this far outside a west pin edge

# Macros of one master under one instance path, sorted by name.
proc find_macros_by {block master pattern {exclude ""}} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [$inst getName]
    if {[string match $pattern $name] && ($exclude eq "" || ![string match $exclude $name])} {
      lappend found $name
    }
  }
  set insts {}
  foreach name [lsort -dictionary $found] {
    lappend insts [$block findInst $name]
  }
  return $insts
}

proc expect_count {insts count what} {
  if {[llength $insts] != $count} {
    utl::error FLW 911 "Found [llength $insts] $what macros, expected $count."
  }
}

# Puts a macro with its lower left corner near (x, y), on the site grid in
# x (rounded toward snap, west or east) and with its M4 pins on tracks in y
# (rounded down), fixes it and returns its bottom.
proc place_on_grid {inst x y orient {snap west}} {
  upvar site_width site_width m4_offset m4_offset m4_pitch m4_pitch dbu dbu
  $inst setOrient $orient
  $inst setLocation 0 0
  set pin_y ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      break
    }
  }
  set box [$inst getBBox]
  set origin_x [expr {double([$box xMin]) / $dbu}]
  set origin_y [expr {double([$box yMin]) / $dbu}]

  if {$snap eq "west"} {
    set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
  } else {
    set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  }
  # A west pin edge (MX) moves by whole sites, in the snap direction, until
  # an M5 track lies m5_phase outside it. With a track just inside the edge
  # instead, the router's vias to the edge pins met the macro's own M4 and
  # left spacing faults at every pin of that macro.
  if {$orient eq "MX"} {
    upvar m5_offset m5_offset m5_pitch m5_pitch m5_phase m5_phase
    set step [expr {$snap eq "west" ? -$site_width : $site_width}]
    for {set i 0} {$i < 8} {incr i} {
      set phase [expr {fmod($x - $m5_offset - $m5_phase + 100 * $m5_pitch, $m5_pitch)}]
      if {$phase < 0.001 || $phase > $m5_pitch - 0.001} {
        break
      }
      set x [expr {$x + $step}]
    }
  }
  set track [expr {floor(($y + $pin_y - $origin_y - $m4_offset) / $m4_pitch + 1e-6)}]
  set y [expr {$m4_offset + $track * $m4_pitch - ($pin_y - $origin_y)}]
  $inst setLocation [expr {round(($x - $origin_x) * $dbu)}] [expr {round(($y - $origin_y) * $dbu)}]
  $inst setPlacementStatus FIRM
  return [expr {double([[$inst getBBox] yMin]) / $dbu}]
}

proc macro_width {inst} {
  upvar dbu dbu
  return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}

proc macro_height {inst} {
  upvar dbu dbu
  return [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

# MACROS BY ROLE
set records [find_macros_by $block fakeregfile_64x64 {u_src*}]
set edges   [find_macros_by $block fakeregfile_128x64 {u_src*}]
set totals  [find_macros_by $block fakeregfile_128x64 {u_dst*total*}]
set sums    [find_macros_by $block fakeregfile_128x64 {u_dst*} {u_dst*total*}]
expect_count $records 3 "source-queue"
expect_count $edges 1 "edge-queue"
expect_count $totals 1 "total"
expect_count $sums 4 "partial-sum"

# SOURCE SIDE
# The source queue and edge queue stand at the west end, pins facing east.
# R180 turns the pin edge east and puts address, enable and clock pins at the
# bottom, nearest the logic.
set record_0 [lindex $records 0]
set x $core_x0
set y [place_on_grid $record_0 $x [expr {$core_y1 - [macro_height $record_0]}] R180]

set edge_queue [lindex $edges 0]
place_on_grid $edge_queue $x [expr {$y - [macro_height $edge_queue]}] R180

foreach record [lrange $records 1 end] {
  set x [expr {$x + [macro_width $record] + $channel}]
  place_on_grid $record $x [expr {$core_y1 - [macro_height $record]}] R180 east
  set x [expr {double([[$record getBBox] xMin]) / $dbu}]
}

# DESTINATION SIDE
# Partial sums and the total stand at the east end, pins facing west (MX),
# in an L round the accumulate logic: two sums down the east edge, then two
# sums and the total along the top edge. The total is nearest the middle,
# where the crossbar ports enter.
set column [lrange $sums 2 3]
set along_top [list [lindex $sums 1] [lindex $sums 0] [lindex $totals 0]]

set x [expr {$core_x1 - [macro_width [lindex $column 0]]}]
set y $core_y1
foreach sum $column {
  set y [place_on_grid $sum $x [expr {$y - [macro_height $sum]}] MX]
}

set x [expr {double([[[lindex $column 0] getBBox] xMin]) / $dbu}]
foreach macro $along_top {
  set x [expr {$x - $channel - [macro_width $macro]}]
  place_on_grid $macro $x [expr {$core_y1 - [macro_height $macro]}] MX
  set x [expr {double([[$macro getBBox] xMin]) / $dbu}]
}

foreach inst [concat $records $edges $sums $totals] {
  set box [$inst getBBox]
  utl::info FLW 912 [format "%-50s %-20s %-5s %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
