set block [ord::get_db_block]
set db [ord::get_db]

# SETTINGS
# SCAN_CHAINS holds one CLOCK:SCAN_IN:SCAN_OUT entry a chain. A chain whose
# scan input already drives logic runs through the blocks in the RTL, with
# its lockup latches, and is only checked. The others are stitched here from
# the scan flops of their clock, shared out evenly between that clock's chains.
if {![info exists ::env(SCAN_CHAINS)] || [llength $::env(SCAN_CHAINS)] == 0} {
  utl::error FLW 960 "SCAN_CHAINS is not set."
}
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  set fields [split $entry :]
  if {[llength $fields] != 3} {
    utl::error FLW 961 "Scan chain entry $entry is not CLOCK:SCAN_IN:SCAN_OUT."
  }
  lassign $fields clock scan_in scan_out
  foreach port [list $clock $scan_in $scan_out] {
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 962 "Scan chain entry $entry names $port, which is no port of the design."
    }
  }
  lappend chains [dict create clock $clock in $scan_in out $scan_out]
}

# SCAN_LOCKUP is CELL:CLOCK, the latch that stands in front of each block's
# scan input and the clock port that opens it.
set lockup_master NULL
if {[info exists ::env(SCAN_LOCKUP)] && $::env(SCAN_LOCKUP) ne ""} {
  lassign [split $::env(SCAN_LOCKUP) :] lockup_cell lockup_clock
  set lockup_master [$db findMaster $lockup_cell]
  if {$lockup_master eq "NULL"} {
    utl::error FLW 963 "Lockup latch cell $lockup_cell is not in the libraries."
  }
  if {[$block findBTerm $lockup_clock] eq "NULL"} {
    utl::error FLW 964 "Lockup latch clock $lockup_clock is no port of the design."
  }
}

# CONNECTIVITY HELPERS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Clock root of a pin: the port reached back through buffers, inverters and
# clock gates, and whether the path inverts.
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL" && [info exists ::scan_clock_roots([$net getName])]} {
    return $::scan_clock_roots([$net getName])
  }
  set start $net
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      utl::error FLW 965 "Clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has an unconnected clock path."
    }
    set port [input_port $net]
    if {$port ne ""} {
      set ::scan_clock_roots([$start getName]) [list $port $inverted]
      return [list $port $inverted]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 966 "Clock net [$net getName] of [[$iterm getInst] getName] has no driver."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [llength [signal_inputs $inst]] == 1} {
      if {[string match *INV* $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      utl::error FLW 967 "Clock of [[$iterm getInst] getName] passes $master [$inst getName], which is no buffer, inverter or clock gate."
    }
  }
  utl::error FLW 968 "Clock path of [[$iterm getInst] getName] is deeper than 100 cells."
}

proc register_clock {inst} {
  foreach pin {CLK CLKN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# SCAN FLOPS BY CLOCK
# A flop whose data comes from a register of another clock, through buffers
# alone, is a synchronizer's first stage and must never join a chain.
set flops_by_clock [dict create]
set negative 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  lassign [clock_root [$inst findITerm CLK]] clock inverted
  set falling [expr {[string match SDFL* [[$inst getMaster] getName]] ^ $inverted}]
  incr negative $falling
  dict lappend flops_by_clock $clock [list $inst $falling]

  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set source_master [[$source getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $source_master] && [llength [signal_inputs $source]] == 1} {
      set net [[lindex [signal_inputs $source] 0] getNet]
      continue
    }
    set source_clock [register_clock $source]
    if {$source_clock ne "NULL" && ![[$source getMaster] isBlock]} {
      set from [lindex [clock_root $source_clock] 0]
      if {$from ne $clock} {
        utl::error FLW 969 "Scan flop $name samples [$source getName] of clock $from: it is a synchronizer's first stage and must stay plain (SCAN_KEEP_PLAIN)."
      }
    }
    break
  }
}

foreach clock [dict keys $flops_by_clock] {
  set listed 0
  foreach chain $chains {
    if {[dict get $chain clock] eq $clock} {
      set listed 1
    }
  }
  if {!$listed} {
    utl::error FLW 970 "[llength [dict get $flops_by_clock $clock]] scan flops on clock $clock have no chain in SCAN_CHAINS."
  }
}

# FIRST PLACEMENT
# With every pin placed the flow skips its first global placement, so one is
# run here when the flops have no location yet.
if {[dict size $flops_by_clock] == 0} {
  utl::error FLW 971 "The design has no scan flops."
}
set first [lindex [dict values $flops_by_clock] 0 0 0]
if {![$first isPlaced]} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# SCAN OUTPUT
# The port's old driver is the constant that the RTL ties it to, maybe behind
# buffers. That path goes, a shared tie cell only once its last load has
# gone, and the port moves onto the chain's last net.
proc drive_scan_out {block port net} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {[llength [input_pins $old]] > 0} {
    utl::error FLW 972 "Port $port shares its net with other logic."
  }
  set removed 0
  set walk $old
  while {1} {
    set driver [net_driver $walk]
    if {$driver eq "NULL"} {
      break
    }
    if {[llength [input_pins $walk]] > 0 || [llength [$walk getBTerms]] > 0 && $walk ne $old} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next NULL
    if {[regexp {^(BUF|HB)} $master] && [llength [signal_inputs $inst]] == 1} {
      set next [[lindex [signal_inputs $inst] 0] getNet]
    } elseif {![string match TIE* $master]} {
      utl::error FLW 973 "Port $port is driven through $master [$inst getName], not from a tie cell."
    }
    odb::dbInst_destroy $inst
    incr removed
    if {$walk ne $old} {
      odb::dbNet_destroy $walk
    }
    if {$next eq "NULL"} {
      break
    }
    set walk $next
  }
  $bterm connect $net
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  return $removed
}

# CHAINS THROUGH BLOCKS
# The RTL runs these chains through the blocks, with a lockup latch in front
# of each block's scan input, open while the lockup clock is low, so that a
# bit that leaves one block on a rising edge reaches the next block's first
# flop only at the following edge, whatever the clock skew. Here each chain
# is walked and every latch checked, and nothing is added.
set report {}
set latches 0
set ties 0
set lockups [dict create]
foreach chain $chains {
  set in_net [[$block findBTerm [dict get $chain in]] getNet]
  if {[llength [$in_net getITerms]] == 0} {
    continue
  }
  if {$lockup_master eq "NULL"} {
    utl::error FLW 974 "Chain [dict get $chain in] runs through blocks, but SCAN_LOCKUP is not set."
  }
  set lockup_clock_net [[$block findBTerm $lockup_clock] getNet]
  set net $in_net
  set blocks {}
  while {1} {
    set loads [input_pins $net]
    if {[llength $loads] != 1} {
      utl::error FLW 975 "Chain [dict get $chain in] reaches net [$net getName] with [llength $loads] loads, not one lockup latch."
    }
    # Timing repair may have given the latch another size or threshold
    # voltage (DLLx1 to DLLx2, say).
    set latch [[lindex $loads 0] getInst]
    regsub {x[0-9p]+_.*$} $lockup_cell {} lockup_family
    if {![string match "${lockup_family}x*" [[$latch getMaster] getName]]
        || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      utl::error FLW 976 "Chain [dict get $chain in] reaches [$latch getName], not the D pin of a $lockup_cell or another size of it."
    }
    if {[[$latch findITerm CLK] getNet] ne $lockup_clock_net} {
      utl::error FLW 984 "Lockup latch [$latch getName] is not clocked by $lockup_clock."
    }
    set loads [input_pins [[$latch findITerm Q] getNet]]
    set pin [lindex $loads 0]
    set tile [$pin getInst]
    if {[llength $loads] != 1 || ![[$tile getMaster] isBlock]
        || [[$pin getMTerm] getName] ne [dict get $chain in]} {
      utl::error FLW 985 "Lockup latch [$latch getName] does not feed one block's [dict get $chain in] alone."
    }
    dict lappend lockups [$tile getName] [list $latch $pin]
    incr latches
    lappend blocks [$tile getName]

    set out_pin [$tile findITerm [dict get $chain out]]
    if {$out_pin eq "NULL" || [$out_pin getNet] eq "NULL"} {
      utl::error FLW 977 "Block [$tile getName] has no connected [dict get $chain out]."
    }
    set net [$out_pin getNet]
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      if {[llength $ports] > 1 || [[lindex $ports 0] getName] ne [dict get $chain out]} {
        utl::error FLW 978 "Chain [dict get $chain in] leaves at [[lindex $ports 0] getName], not at [dict get $chain out]."
      }
      break
    }
    if {[llength $blocks] > 100} {
      utl::error FLW 979 "Chain [dict get $chain in] does not reach [dict get $chain out]."
    }
  }
  lappend report [list [dict get $chain in] [dict get $chain clock] "[llength $blocks] blocks" \
    "[lindex $blocks 0]/[dict get $chain in]" "[lindex $blocks end]/[dict get $chain out]"]
}

# LOCKUP REGIONS
# A block's latches are held in a strip of rows in front of its scan
# inputs, so that global placement cannot pull them towards the block that
# drives them. The flow legalizes them inside it.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set core [$block getCoreArea]
set margin [expr {8 * $row_height}]
dict for {tile_name entries} $lockups {
  set outline [[$block findInst $tile_name] getBBox]
  set x_low 1e18
  set x_high -1e18
  set y_low 1e18
  set y_high -1e18
  foreach entry $entries {
    set box [[lindex $entry 1] getBBox]
    set x_low [expr {min($x_low, [$box xMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set y_high [expr {max($y_high, [$box yMax])}]
  }
  set gaps [dict create \
    south [expr {$y_low - [$outline yMin]}] north [expr {[$outline yMax] - $y_high}] \
    west [expr {$x_low - [$outline xMin]}] east [expr {[$outline xMax] - $x_high}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  switch $side {
    south {set box [list [expr {$x_low - $margin}] [expr {[$outline yMin] - $margin}] [expr {$x_high + $margin}] [$outline yMin]]}
    north {set box [list [expr {$x_low - $margin}] [$outline yMax] [expr {$x_high + $margin}] [expr {[$outline yMax] + $margin}]]}
    west {set box [list [expr {[$outline xMin] - $margin}] [expr {$y_low - $margin}] [$outline xMin] [expr {$y_high + $margin}]]}
    east {set box [list [$outline xMax] [expr {$y_low - $margin}] [expr {[$outline xMax] + $margin}] [expr {$y_high + $margin}]]}
  }
  lassign $box x1 y1 x2 y2
  set x1 [expr {max([$core xMin], $x1 / $site_width * $site_width)}]
  set x2 [expr {min([$core xMax], ($x2 + $site_width - 1) / $site_width * $site_width)}]
  set y1 [expr {max([$core yMin], $y1 / $row_height * $row_height)}]
  set y2 [expr {min([$core yMax], ($y2 + $row_height - 1) / $row_height * $row_height)}]
  if {$x2 - $x1 < [$lockup_master getWidth] || $y2 - $y1 < $row_height} {
    utl::error FLW 980 "No room for the lockup latches in front of $tile_name."
  }

  set name "scan_lockup_$tile_name"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach entry $entries {
    set latch [lindex $entry 0]
    $group addInst $latch
    $latch setLocation [expr {($x1 + $x2 - [$lockup_master getWidth]) / 2 / $site_width * $site_width}] $y1
    $latch setPlacementStatus PLACED
  }
}

# STITCH
# A domain's flops are ordered along a path that sweeps the placement in
# strips, alternating direction, and cut into one piece a chain. Each piece
# starts at its end nearer the chain's scan input, with falling-edge flops
# moved to the front.
foreach clock [dict keys $flops_by_clock] {
  set domain_chains {}
  foreach chain $chains {
    set in_net [[$block findBTerm [dict get $chain in]] getNet]
    if {[dict get $chain clock] eq $clock && [llength [$in_net getITerms]] == 0} {
      lappend domain_chains $chain
    }
  }
  set flops [dict get $flops_by_clock $clock]
  set count [llength $flops]
  set pieces [llength $domain_chains]
  if {$pieces == 0} {
    utl::error FLW 981 "Clock $clock has $count scan flops but every chain of it runs through blocks."
  }

  set x_min 1e18
  set x_max -1e18
  set y_min 1e18
  set y_max -1e18
  set located {}
  foreach flop $flops {
    lassign [center [lindex $flop 0]] x y
    lappend located [list {*}$flop $x $y]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set width [expr {max($x_max - $x_min, 1)}]
  set height [expr {max($y_max - $y_min, 1)}]
  set strips [expr {max(1, int(round(sqrt($count * double($height) / (2.0 * $width)))))}]
  set strip_height [expr {double($height) / $strips + 1}]
  set keyed {}
  foreach flop $located {
    lassign $flop inst falling x y
    set strip [expr {int(($y - $y_min) / $strip_height)}]
    set along [expr {$strip % 2 ? $x_max - $x : $x - $x_min}]
    lappend keyed [list $inst $falling $x $y [expr {$strip * 4.0 * $width + $along}]]
  }
  set ordered [lsort -real -index 4 $keyed]

  set start 0
  for {set index 0} {$index < $pieces} {incr index} {
    set chain [lindex $domain_chains $index]
    set length [expr {$count / $pieces + ($index < $count % $pieces ? 1 : 0)}]
    set piece [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    if {$length == 0} {
      utl::error FLW 982 "Chain [dict get $chain in] gets no flop: clock $clock has $count scan flops for $pieces chains."
    }

    set in_bterm [$block findBTerm [dict get $chain in]]
    set port_at [center $in_bterm]
    set head [lrange [lindex $piece 0] 2 3]
    set tail [lrange [lindex $piece end] 2 3]
    if {[distance $port_at $tail] < [distance $port_at $head]} {
      set piece [lreverse $piece]
    }
    set piece [concat [lsearch -all -inline -index 1 $piece 1] [lsearch -all -inline -index 1 $piece 0]]

    set previous [$in_bterm getNet]
    foreach flop $piece {
      set inst [lindex $flop 0]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    incr ties [drive_scan_out $block [dict get $chain out] $previous]
    lappend report [list [dict get $chain in] $clock $length \
      [[lindex $piece 0 0] getName] [[lindex $piece end 0] getName]]
  }
}

# REPORT
set format "%-12s %-6s %-9s %-40s %s"
utl::report [format $format chain clock length first last]
foreach row [lsort -dictionary -index 0 $report] {
  utl::report [format $format {*}$row]
}
utl::info FLW 983 "Stitched [llength $report] scan chains, $negative falling-edge flops, $latches lockup latches checked, $ties tie cells and buffers removed from scan outputs."
