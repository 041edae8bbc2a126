set level $::env(IR_LEVEL)
set start [clock seconds]

proc fail_run {message} {
  global level
  puts "IR DROP FAIL ($level): $message"
  exit 1
}

# TOTAL OF BOTH LEVELS
# The drops add, since the top feeds the tiles' pins. Run by tclsh.
if {$level eq "total"} {
  set limit 0.0
  foreach file $::env(IR_LIMITS) {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $text -> share]} {
      fail_run "no ir_drop_pct in $file"
    }
    set limit [expr {$limit + $share}]
  }
  set sum [dict create VDD 0.0 VSS 0.0]
  puts ""
  puts "Static IR drop per rail, tile and top"
  foreach part {tile top} file [list $::env(IR_TILE_RESULT) $::env(IR_TOP_RESULT)] {
    if {![file readable $file]} {
      fail_run "no result of the $part analysis ($file)"
    }
    set found [dict create]
    foreach line [split [read [set channel [open $file]]] "\n"] {
      if {[regexp {^(VDD|VSS) (\S+) (\S+)$} $line -> net volts percent]} {
        dict set found $net $percent
      }
    }
    close $channel
    foreach net {VDD VSS} {
      if {![dict exists $found $net]} {
        fail_run "no $net drop in $file"
      }
      dict set sum $net [expr {[dict get $sum $net] + [dict get $found $net]}]
    }
    puts [format "  %-5s VDD %5.2f%%  VSS %5.2f%%" $part [dict get $found VDD] [dict get $found VSS]]
  }
  puts [format "  total VDD %5.2f%%  VSS %5.2f%%, limit %.1f%% per rail, the sum of the levels' shares" [dict get $sum VDD] [dict get $sum VSS] $limit]
  set over {}
  foreach net {VDD VSS} {
    if {[dict get $sum $net] > $limit} {
      lappend over [format "%s %.2f%%" $net [dict get $sum $net]]
    }
  }
  if {[llength $over]} {
    puts "IR DROP FAIL: over $limit% on [join $over {, }]"
    exit 1
  }
  puts "IR DROP PASS"
  exit 0
}

set layout $::env(IR_LAYOUT)
set work $::env(IR_WORK)
set macro_power 1.5e-3                  ;# watts a register-file macro draws, as the specification takes it

foreach file [concat $::env(IR_LIBERTY) $layout $::env(IR_SDC)] {
  if {![file readable $file]} {
    fail_run "missing input $file"
  }
}

# DESIGN
foreach liberty $::env(IR_LIBERTY) {
  read_liberty $liberty
}
read_db $layout
read_sdc $::env(IR_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, so they take the values of
# its extraction rules.
source $::env(CHECK_RC)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# POWER
# Cells take the tool's default switching activity. Register files draw
# the specification's figure, and each tile at the top draws what its own
# analysis found.
set report [file join $work power_$level.txt]
report_power > $report
set text [read [set channel [open $report]]]
close $channel
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> cell_power]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> liberty_macro_power]} {
  fail_run "power report $report not understood"
}

set macros 0
set tiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile* $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
    incr macros
  } elseif {$master eq "gat_tile"} {
    lappend tiles [$inst getName]
  }
}
set level_power [expr {$cell_power - $liberty_macro_power + $macros * $macro_power}]

if {[llength $tiles]} {
  if {![file readable $::env(IR_TILE_RESULT)]} {
    fail_run "no result of the tile's own analysis ($::env(IR_TILE_RESULT))"
  }
  set tile_power ""
  foreach line [split [read [set channel [open $::env(IR_TILE_RESULT)]]] "\n"] {
    regexp {^power (\S+)} $line -> tile_power
  }
  close $channel
  if {$tile_power eq ""} {
    fail_run "no power in $::env(IR_TILE_RESULT)"
  }
  foreach tile $tiles {
    set_pdnsim_inst_power -inst $tile -power $tile_power
  }
  set level_power [expr {$level_power - $liberty_macro_power + [llength $tiles] * $tile_power}]
}

# SOURCES
# The tile is fed over its M6 straps, which are its supply pins. The top is
# fed from bumps on M9, each rail on its own square grid, VSS offset from VDD
# by half a pitch both ways. Each bump centre moves onto the nearest M9 strap
# of its rail.
proc write_bumps {net file origin} {
  global block dbu
  set pitch $::env(IR_BUMP_PITCH)
  set size $::env(IR_BUMP_SIZE)
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
                          [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
      }
    }
  }
  if {[llength $straps] == 0} {
    fail_run "no M9 straps on $net"
  }
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set volts [expr {$net eq "VSS" ? 0.0 : $::supply}]
  set out [open $file w]
  set count 0
  for {set y $origin} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x $origin} {$x < $width} {set x [expr {$x + $pitch}]} {
      set best ""
      set best_distance 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set cx [expr {min(max($x, $x0), $x1)}]
        set cy [expr {min(max($y, $y0), $y1)}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list [expr {$x1 - $x0 < $y1 - $y0 ? ($x0 + $x1) / 2 : $cx}] \
                         [expr {$x1 - $x0 < $y1 - $y0 ? $cy : ($y0 + $y1) / 2}]]
          set best_distance $distance
        }
      }
      puts $out [format "%.3f, %.3f, %.3f, %.3f" {*}$best $size $volts]
      incr count
    }
  }
  close $out
  return $count
}

# The supply is the corner's, as the first cell library states it.
set first [lindex $::env(IR_LIBERTY) 0]
set channel [open $first rb]
set library [read $channel]
close $channel
if {[string match *.gz $first]} {
  set library [zlib gunzip $library]
}
if {![regexp {voltage_map\s*\(\s*"?VDD"?\s*,\s*([0-9.]+)\s*\)} $library -> ::supply]} {
  fail_run "no nominal voltage in $first"
}

set results [dict create]
foreach net {VDD VSS} {
  set options {}
  if {$level eq "gat_top"} {
    set origin [expr {$net eq "VDD" ? $::env(IR_BUMP_PITCH) / 4.0 : 3 * $::env(IR_BUMP_PITCH) / 4.0}]
    set sources [file join $work bumps_$net.csv]
    set bumps [write_bumps $net $sources $origin]
    set options [list -vsrc $sources]
    set feed "$bumps bumps of $::env(IR_BUMP_SIZE) um at a $::env(IR_BUMP_PITCH) um pitch on M9 ($sources)"
  } else {
    set feed "its M6 supply pins"
  }
  set voltages [file join $work voltage_${level}_$net.csv]
  file delete $voltages
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VSS" ? 0.0 : $::supply}]
  analyze_power_grid -net $net -voltage_file $voltages {*}$options
  if {![file readable $voltages]} {
    fail_run "no voltages written for $net"
  }

  # Worst pin voltage of the net, read from the analysis' own file.
  set channel [open $voltages]
  gets $channel header
  set worst ""
  set where ""
  set pins 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ","]
    set volts [lindex $fields end]
    if {![string is double -strict $volts]} {
      fail_run "line of $voltages not understood: $line"
    }
    set drop [expr {$net eq "VSS" ? $volts : $::supply - $volts}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] at ([string trim [lindex $fields 3]], [string trim [lindex $fields 4]])"
    }
    incr pins
  }
  close $channel
  if {$pins == 0} {
    fail_run "no pins in $voltages"
  }
  dict set results $net [list $worst $where $feed]
}

# RESULT
set out [open $::env(IR_RESULT) w]
puts $out "power $level_power"
puts ""
puts "Static IR drop of $level"
puts "  layout      $layout"
puts "  parasitics  $parasitics"
puts [format "  power       %.2f mW at %.3f V (cells by the default activity, %d register files at %.1f mW%s)" \
        [expr {$level_power * 1e3}] $::supply $macros [expr {$macro_power * 1e3}] \
        [expr {[llength $tiles] ? [format ", %d tiles at %.2f mW" [llength $tiles] [expr {$tile_power * 1e3}]] : ""}]]
dict for {net result} $results {
  lassign $result worst where feed
  set percent [expr {100.0 * $worst / $::supply}]
  puts [format "  %-3s  worst drop %6.2f mV, %5.2f%% of the supply, at %s" $net [expr {$worst * 1e3}] $percent $where]
  puts "       fed from $feed"
  puts $out [format "%s %.6f %.4f" $net $worst $percent]
}
close $out
puts [format "IR drop analysis of %s took %d s" $level [expr {[clock seconds] - $start}]]
exit 0
