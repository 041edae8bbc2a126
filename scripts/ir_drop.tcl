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
  set bases {}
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
      regexp {^basis (.+)$} $line -> basis
    }
    close $channel
    foreach net {VDD VSS} {
      if {![dict exists $found $net]} {
        fail_run "no $net drop in $file"
      }
      dict set sum $net [expr {[dict get $sum $net] + [dict get $found $net]}]
    }
    if {![info exists basis]} {
      fail_run "no power basis in $file"
    }
    lappend bases $basis
    unset basis
    puts [format "  %-5s VDD %5.2f%%  VSS %5.2f%%" $part [dict get $found VDD] [dict get $found VSS]]
  }
  puts [format "  total VDD %5.2f%%  VSS %5.2f%%, limit %.1f%% per rail, the sum of the levels' shares" [dict get $sum VDD] [dict get $sum VSS] $limit]
  if {[lindex $bases 0] ne [lindex $bases 1]} {
    fail_run "the levels were analyzed at different power ([join $bases { and }])"
  }
  set basis [lindex $bases 0]
  puts "  cell power by $basis"
  set note [expr {[string match "the workload*" $basis] ? "" : " (cell power by $basis)"}]
  set over {}
  foreach net {VDD VSS} {
    if {[dict get $sum $net] > $limit} {
      lappend over [format "%s %.2f%%" $net [dict get $sum $net]]
    }
  }
  if {[llength $over]} {
    puts "IR DROP FAIL: over $limit% on [join $over {, }]$note"
    exit 1
  }
  puts "IR DROP PASS$note"
  exit 0
}

set layout $::env(IR_LAYOUT)
set work $::env(IR_WORK)
set macro_power 1.5e-3                  ;# watts a register-file macro draws, as the specification takes it
set default_activity [expr {$::env(IR_DEFAULT_ACTIVITY) eq "1"}]
set power_file $::env(IR_POWER)

foreach file [concat $::env(IR_LIBERTY) $layout $::env(IR_SDC)] {
  if {![file readable $file]} {
    fail_run "missing input $file"
  }
}
if {!$default_activity && ![file readable $power_file]} {
  fail_run "no power of the workload for $level ($power_file), from sign-off's power run"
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

# CELL POWER OF THE WORKLOAD
# Each cell draws the total of sign-off's power run of the level. Every
# placed cell must have a row, and every row a cell, so that a run of
# another layout is not taken. The default activity stands in only when
# asked for.
if {$default_activity} {
  set basis "the timer's default switching activity"
} else {
  set basis "the workload"
  set channel [open $power_file]
  gets $channel header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail_run "header of $power_file not understood: $header"
  }
  set workload [dict create]
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail_run "line $number of $power_file not understood: $line"
    }
    dict set workload [lindex $fields 0] [lindex $fields 5]
  }
  close $channel
  if {[dict size $workload] == 0} {
    fail_run "no instances in $power_file"
  }
}

set macros 0
set tiles {}
set cell_power 0.0
set missing {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {!$default_activity} {
    set found [dict exists $workload $name]
    if {$found} {
      set watts [dict get $workload $name]
      dict unset workload $name
    }
  }
  if {[string match fakeregfile* $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
    incr macros
  } elseif {$master eq "gat_tile"} {
    lappend tiles [$inst getName]
  } elseif {!$default_activity} {
    if {$found} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      set cell_power [expr {$cell_power + $watts}]
    } else {
      lappend missing $name
    }
  }
}
if {!$default_activity} {
  if {[llength $missing]} {
    fail_run "[llength $missing] cells of the layout have no row in $power_file, such as [lindex $missing 0]"
  }
  if {[dict size $workload]} {
    fail_run "[dict size $workload] rows of $power_file name no cell of the layout, such as [lindex [dict keys $workload] 0]"
  }
}

# The default activity is the timer's, less the Liberty power of the
# macros, which draw fixed figures.
if {$default_activity} {
  set report [file join $work power_$level.txt]
  report_power > $report
  set text [read [set channel [open $report]]]
  close $channel
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total_power]
      || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> liberty_macro_power]} {
    fail_run "power report $report not understood"
  }
  set cell_power [expr {$total_power - $liberty_macro_power}]
}
set level_power [expr {$cell_power + $macros * $macro_power}]

# Each tile at the top draws the total of the tile's own analysis.
if {[llength $tiles]} {
  if {![file readable $::env(IR_TILE_RESULT)]} {
    fail_run "no result of the tile's own analysis ($::env(IR_TILE_RESULT))"
  }
  set tile_power ""
  set tile_basis ""
  foreach line [split [read [set channel [open $::env(IR_TILE_RESULT)]]] "\n"] {
    regexp {^power (\S+)} $line -> tile_power
    regexp {^basis (.+)$} $line -> tile_basis
  }
  close $channel
  if {$tile_power eq ""} {
    fail_run "no power in $::env(IR_TILE_RESULT)"
  }
  if {$tile_basis ne $basis} {
    fail_run "the tile was analyzed with cell power by $tile_basis, the top by $basis"
  }
  foreach tile $tiles {
    set_pdnsim_inst_power -inst $tile -power $tile_power
  }
  set level_power [expr {$level_power + [llength $tiles] * $tile_power}]
}

# SUPPLY
# The supply is the corner's, as the first cell library states it.
set first [lindex $::env(IR_LIBERTY) 0]
set channel [open $first rb]
set library [read $channel]
close $channel
if {[string match *.gz $first]} {
  set library [zlib gunzip $library]
}
if {![regexp {voltage_map\s*\(\s*"?VDD"?\s*,\s*([0-9.]+)\s*\)} $library -> supply]} {
  fail_run "no nominal voltage in $first"
}

# SOURCES
# The tile is fed over its M6 straps, which are its supply pins. The top is
# fed at the points of the bump plan, the [power] sources of its sign-off
# configuration, each of which must lie on a strap of its net.
if {$level eq "gat_top"} {
  set plan $::env(IR_SOURCES)
  if {![file readable $plan]} {
    fail_run "no bump plan $plan"
  }
  set sources [dict create]
  set net ""
  set number 0
  foreach line [split [read [set channel [open $plan]]] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || $line eq {[power]}} {
      continue
    }
    if {$net eq "" && [regexp {^sources\.(\w+)\s*=\s*\[$} $line -> net]} {
      dict set sources $net {}
    } elseif {$net ne "" && [regexp {^\["(\w+)",\s*(-?[0-9.]+),\s*(-?[0-9.]+)\],?$} $line -> layer x y]} {
      dict lappend sources $net [list $layer $x $y]
    } elseif {$net ne "" && $line eq "\]"} {
      set net ""
    } else {
      fail_run "line $number of $plan not understood: $line"
    }
  }
  close $channel
}

# Each point becomes a source 0.1 um wide, so that it feeds only the strap
# under it.
proc write_sources {net file} {
  global block dbu sources plan supply
  if {![dict exists $sources $net] || [llength [dict get $sources $net]] == 0} {
    fail_run "no sources of $net in $plan"
  }
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend boxes [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set volts [expr {$net eq "VSS" ? 0.0 : $supply}]
  set layers {}
  set out [open $file w]
  foreach source [dict get $sources $net] {
    lassign $source layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set on 0
    foreach box $boxes {
      lassign $box box_layer x0 y0 x1 y1
      if {$box_layer eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set on 1
        break
      }
    }
    if {!$on} {
      fail_run "source of $net at ($x, $y) on $layer lies on no strap of $net"
    }
    puts $out [format "%.3f, %.3f, 0.1, %.3f" $x $y $volts]
    if {$layer ni $layers} {
      lappend layers $layer
    }
  }
  close $out
  return "[llength [dict get $sources $net]] points on [join $layers {, }] of the bump plan $plan"
}

set results [dict create]
foreach net {VDD VSS} {
  set options {}
  if {$level eq "gat_top"} {
    set vsrc [file join $work sources_$net.csv]
    set feed [write_sources $net $vsrc]
    set options [list -vsrc $vsrc]
  } else {
    set feed "its M6 supply pins"
  }
  set voltages [file join $work voltage_${level}_$net.csv]
  file delete $voltages
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VSS" ? 0.0 : $supply}]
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
    set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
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
puts $out "basis $basis"
puts ""
puts "Static IR drop of $level"
puts "  layout      $layout"
puts "  parasitics  $parasitics"
puts "  cell power  by $basis[expr {$default_activity ? "" : " ($power_file)"}]"
puts [format "  power       %.2f mW at %.3f V: cells %.2f mW, %d register files at %.1f mW%s" \
        [expr {$level_power * 1e3}] $supply [expr {$cell_power * 1e3}] $macros [expr {$macro_power * 1e3}] \
        [expr {[llength $tiles] ? [format ", %d tiles at %.2f mW" [llength $tiles] [expr {$tile_power * 1e3}]] : ""}]]
dict for {net result} $results {
  lassign $result worst where feed
  set percent [expr {100.0 * $worst / $supply}]
  puts [format "  %-3s  worst drop %6.2f mV, %5.2f%% of the supply, at %s" $net [expr {$worst * 1e3}] $percent $where]
  puts "       fed from $feed"
  puts $out [format "%s %.6f %.4f" $net $worst $percent]
}
close $out
puts [format "IR drop analysis of %s took %d s" $level [expr {[clock seconds] - $start}]]
exit 0
