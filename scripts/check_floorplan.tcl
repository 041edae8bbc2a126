set level $::env(CHECK_LEVEL)
set variant $::env(CHECK_VARIANT)
# Releases 1.1 to 1.3 (base11 to base13, final11 to final13) are held to their revision's targets.
set revision [regsub {1[123]$} $variant {}]

# TARGETS
# Numbers from the specification: tile utilization, channel in front of a
# macro pin edge, channel between tiles, SLVT share and layers.
set utilization_min [dict create base 61.0 final 66.0]
set pin_channel_min 6.0
set tile_gap_max 12.0
set slvt_share_max 32.0
set top_layer [dict create gat_tile M6 gat_top M7]
set supply_layer [dict create gat_tile M6 gat_top M9]
set top_port_edges {
  in_*    west
  out_*   east
  ahb_*   north
  clk     west
  rst_n   west
  scan_*  west
  hclk    north
  hrst_n  north
}

set failures 0
proc result {ok what} {
  global failures
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

# FLOW SETTINGS
# Plain "export NAME = value" lines of the level's configuration.
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
set text ""
while {[gets $config line] >= 0} {
  if {[regexp {\\$} $line]} {
    append text [string range $line 0 end-1] " "
    continue
  }
  append text $line
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $text -> name value]} {
    dict set settings $name [string trim $value]
  }
  set text ""
}
close $config

# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {[string match CORE* [$master getType]]} {
    lappend cells $inst
  }
}

# Sides of the box that a macro's signal pins lie on.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sides [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {dict incr sides west}
    if {[$pin xMax] == [$box xMax]} {dict incr sides east}
    if {[$pin yMin] == [$box yMin]} {dict incr sides south}
    if {[$pin yMax] == [$box yMax]} {dict incr sides north}
  }
  set best ""
  set count 0
  dict for {side pins} $sides {
    if {$pins > $count} {
      set best $side
      set count $pins
    }
  }
  return $best
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Edge of the die that a port lies on.
proc port_edge {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape xMin] <= [$die xMin]} {return west}
      if {[$shape xMax] >= [$die xMax]} {return east}
      if {[$shape yMin] <= [$die yMin]} {return south}
      if {[$shape yMax] >= [$die yMax]} {return north}
    }
  }
  return none
}

puts "Floorplan check of $level ($variant) on $::env(CHECK_DEF)"

# UTILIZATION
if {$level eq "gat_tile"} {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set target [dict get $utilization_min $revision]
  result [expr {$utilization >= $target}] [format \
    "utilization %.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2), target %.0f%%" \
    $utilization $cell_area $core_area $macro_area $target]
}

# MACRO CHANNELS AND ORIENTATION
# The channel in front of each pin edge must lie inside the core and be free
# of other macros, so every pin edge faces logic.
if {$level eq "gat_tile"} {
  set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set edge [pin_edge $inst]
    switch $edge {
      west  {set channel [list [expr {$x0 - $pin_channel_min}] $y0 $x0 $y1]}
      east  {set channel [list $x1 $y0 [expr {$x1 + $pin_channel_min}] $y1]}
      south {set channel [list $x0 [expr {$y0 - $pin_channel_min}] $x1 $y0]}
      north {set channel [list $x0 $y1 $x1 [expr {$y1 + $pin_channel_min}]]}
      default {set channel $core_box}
    }
    lassign $channel cx0 cy0 cx1 cy1
    lassign $core_box kx0 ky0 kx1 ky1
    set inside [expr {$cx0 >= $kx0 - 1e-6 && $cx1 <= $kx1 + 1e-6 && $cy0 >= $ky0 - 1e-6 && $cy1 <= $ky1 + 1e-6}]
    set blocked {}
    foreach other $macros {
      if {$other ne $inst && [overlaps $channel [box_of $other]]} {
        lappend blocked [$other getName]
      }
    }
    set vertical [expr {$edge in {west east}}]
    result [expr {$vertical && $inside && [llength $blocked] == 0}] [format \
      "macro %s %s pins %s, %.0f um channel %s" [$inst getName] [$inst getOrient] $edge \
      $pin_channel_min [expr {!$inside ? "leaves the core" : [llength $blocked] ? "meets $blocked" : "free"}]]
  }
}

# TILE ROWS AND CHANNELS
if {$level eq "gat_top"} {
  set tiles {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "gat_tile"} {
      lappend tiles $inst
    }
  }
  result [expr {[llength $tiles] == 6}] "[llength $tiles] tiles placed as macros"

  set die_middle [expr {([um [$die yMin]] + [um [$die yMax]]) / 2}]
  set rows [dict create upper {} lower {}]
  foreach inst $tiles {
    lassign [box_of $inst] x0 y0 x1 y1
    set row [expr {$y0 > $die_middle ? "upper" : "lower"}]
    dict lappend rows $row $inst
    set want [expr {$row eq "upper" ? "R0" : "MX"}]
    set facing [expr {$row eq "upper" ? "south" : "north"}]
    set edge [pin_edge $inst]
    result [expr {[$inst getOrient] eq $want && $edge eq $facing}] \
      "tile [$inst getName] in the $row row is [$inst getOrient] with its pins $edge (want $want, $facing)"
  }

  dict for {row members} $rows {
    set by_x {}
    foreach inst $members {
      lappend by_x [list [[$inst getBBox] xMin] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $by_x] {
      lappend ordered [lindex $entry 1]
    }
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      set west [lindex $ordered [expr {$i - 1}]]
      set east [lindex $ordered $i]
      set gap [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
      result [expr {$gap >= 0 && $gap <= $tile_gap_max}] [format \
        "channel %.2f um between %s and %s, at most %.0f" $gap [$west getName] [$east getName] $tile_gap_max]
    }
  }
}

# PIN SIDES
if {$level eq "gat_tile"} {
  set wrong {}
  set group_x [dict create src {} xbar {} res {}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[port_edge $bterm] ne "south"} {
      lappend wrong [$bterm getName]
    }
    regexp {^([a-z]+)_} [$bterm getName] -> prefix
    if {[dict exists $group_x $prefix]} {
      set box [$bterm getBBox]
      dict lappend group_x $prefix [um [$box xMin]]
    }
  }
  result [expr {[llength $wrong] == 0}] "every tile port on the bottom edge[expr {[llength $wrong] ? ", not: [lrange $wrong 0 9]" : ""}]"
  set src_east [tcl::mathfunc::max {*}[dict get $group_x src]]
  set xbar_west [tcl::mathfunc::min {*}[dict get $group_x xbar]]
  set xbar_east [tcl::mathfunc::max {*}[dict get $group_x xbar]]
  set res_west [tcl::mathfunc::min {*}[dict get $group_x res]]
  result [expr {$src_east < $xbar_west && $xbar_east < $res_west}] \
    "port groups west to east: src_ to [format %.1f $src_east], xbar_ [format %.1f $xbar_west] to [format %.1f $xbar_east], res_ from [format %.1f $res_west]"
} else {
  set wrong {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set want ""
    foreach {pattern edge} $top_port_edges {
      if {[string match $pattern $name]} {
        set want $edge
        break
      }
    }
    incr counted
    if {$want eq "" || [port_edge $bterm] ne $want} {
      lappend wrong "$name:[port_edge $bterm]"
    }
  }
  result [expr {[llength $wrong] == 0}] "$counted top ports on their named edges[expr {[llength $wrong] ? ", not: [lrange $wrong 0 9]" : ""}]"
}

# ROUTING LAYERS
set want_layer [dict get $top_layer $level]
set max_setting [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
result [expr {$max_setting eq $want_layer}] "MAX_ROUTING_LAYER is $max_setting, the level's top layer is $want_layer"

set limit [[$tech findLayer $want_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $limit} {
        lappend high [$bterm getName]
      }
    }
  }
}
result [expr {[llength $high] == 0}] "signal pins at or below $want_layer[expr {[llength $high] ? ", not: [lrange $high 0 9]" : ""}]"

set supply_top 0
set supply_name none
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $supply_top} {
        set supply_top [$layer getRoutingLevel]
        set supply_name [$layer getName]
      }
    }
  }
}
set want_supply [dict get $supply_layer $level]
result [expr {$supply_name eq $want_supply}] "supply grid tops out on $supply_name, the level's supply layer is $want_supply"

# SLVT SHARE
set logic 0
set slvt 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 100.0}]
result [expr {$logic > 0 && $share <= $slvt_share_max}] [format \
  "SLVT %d of %d cells, %.1f%%, at most %.0f%%" $slvt $logic $share $slvt_share_max]

# SCAN FLOPS
set keep_plain [expr {[dict exists $settings SCAN_KEEP_PLAIN] ? [dict get $settings SCAN_KEEP_PLAIN] : {}}]
set plain {}
set scan 0
set kept 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
    continue
  }
  if {![regexp {^(DFF|ASYNC)} $master]} {
    continue
  }
  set excused 0
  foreach pattern $keep_plain {
    if {[string match $pattern [$inst getName]]} {
      set excused 1
    }
  }
  if {$excused} {
    incr kept
  } else {
    lappend plain "[$inst getName]:$master"
  }
}
result [expr {[llength $plain] == 0 && $scan > 0}] \
  "$scan scan flops, $kept synchronizer flops kept plain, [llength $plain] other flops without scan[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
