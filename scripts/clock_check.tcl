set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set layout $::env(CLOCK_LAYOUT)
set start [clock seconds]

proc fail_run {message} {
  puts "CLOCK CHECK FAIL: $message"
  exit 1
}

foreach file [concat $::env(CLOCK_LIBERTY) $layout $::env(CLOCK_SDC)] {
  if {![file readable $file]} {
    fail_run "missing input $file"
  }
}

# DESIGN
foreach liberty $::env(CLOCK_LIBERTY) {
  read_liberty $liberty
}
read_db $layout
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# A tree is there when buffers drive the clock pins of the registers.
set tree_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr tree_buffers
    }
  }
}

# DEF FOR THE FLOORPLAN CHECK
if {[info exists ::env(CLOCK_DEF_OUT)] && $::env(CLOCK_DEF_OUT) ne ""} {
  write_def $::env(CLOCK_DEF_OUT)
}

# REGISTER ARRIVALS
# Each register's clock arrival is midway between its early and late
# arrival of the rising edge. Clock gates are tree nodes, not sinks, and
# macros and tiles are listed apart.
proc arrival_stats {pins} {
  set values {}
  set late {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set latest [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $latest]} {
      continue
    }
    lappend values [expr {($early + $latest) / 2.0}]
    lappend late $latest
  }
  if {[llength $values] == 0} {
    return {}
  }
  set sum [tcl::mathop::+ {*}$values]
  return [dict create count [llength $values] min [tcl::mathfunc::min {*}$values] \
            max [tcl::mathfunc::max {*}$values] mean [expr {$sum / [llength $values]}] \
            latest [tcl::mathfunc::max {*}$late]]
}

set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}

set registers [dict create]
set macros [dict create]
set tiles [dict create]
foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  if {$master eq "gat_tile"} {
    dict lappend tiles $clock $pin
  } elseif {$master in $block_masters} {
    dict lappend macros $clock $pin
  } else {
    dict lappend registers $clock $pin
  }
}
foreach tile_cell [get_cells *] {
  if {[get_property $tile_cell ref_name] eq "gat_tile"} {
    dict lappend tiles clk [get_pins [get_full_name $tile_cell]/clk]
  }
}

puts ""
puts "Clock tree of $level, corner $corner"
puts "  layout      $layout"
puts "  parasitics  $parasitics"
puts "  tree        $tree_buffers cells drive clock nets"
if {$tree_buffers == 0} {
  fail_run "no clock tree in $layout"
}
if {[dict size $registers] == 0} {
  fail_run "no register clock pins found"
}

set summary [dict create]
dict for {clock pins} $registers {
  set stats [arrival_stats $pins]
  if {$stats eq ""} {
    fail_run "no arrival at the registers of $clock"
  }
  dict set summary $clock $stats
  puts ""
  puts [format "  %s registers (%d)" $clock [dict get $stats count]]
  puts [format "    insertion  min %7.2f  mean %7.2f  max %7.2f  latest %7.2f ps" \
          [dict get $stats min] [dict get $stats mean] [dict get $stats max] [dict get $stats latest]]
  puts [format "    skew       %7.2f ps (max - min)" [expr {[dict get $stats max] - [dict get $stats min]}]]
  if {[dict exists $macros $clock]} {
    set macro_stats [arrival_stats [dict get $macros $clock]]
    if {$macro_stats ne ""} {
      puts [format "    macros (%d)  min %7.2f  mean %7.2f  max %7.2f ps" [dict get $macro_stats count] \
              [dict get $macro_stats min] [dict get $macro_stats mean] [dict get $macro_stats max]]
    }
  }
}

# TILES AT THE TOP
# A tile's registers see the top's arrival at its clock pin plus the tree
# inside the tile, which its timing view gives as the clock tree path.
if {$level eq "gat_top"} {
  set view [open $::env(CLOCK_TILE_LIBERTY)]
  set text [read $view]
  close $view
  set inside [dict create]
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.eE+]+)[,"]} $side]
    if {![regexp $pattern $text -> value]} {
      fail_run "no ${side}_clock_tree_path in $::env(CLOCK_TILE_LIBERTY)"
    }
    dict set inside $side $value
  }
  set tile_mean [expr {([dict get $inside min] + [dict get $inside max]) / 2.0}]
  set top_mean [dict get $summary clk mean]
  puts ""
  puts [format "  tile clock tree from its view: %.2f to %.2f ps, midpoint %.2f ps" \
          [dict get $inside min] [dict get $inside max] $tile_mean]
  foreach pin [lsort -unique [dict get $tiles clk]] {
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    puts [format "    %-18s pin %7.2f  registers %7.2f ps, %+7.2f from the top's mean" [get_full_name $pin] \
            $arrival [expr {$arrival + $tile_mean}] [expr {$arrival + $tile_mean - $top_mean}]]
  }
}


# INSERTION BUDGET
# The specification states the budget in its section on clocks, in a
# sentence that names insertion delay, the level and a figure in ps.
set budget ""
set sentence ""
set noun [expr {$level eq "gat_tile" ? "tile" : "top"}]
set spec [open $::env(CLOCK_SPEC)]
set lines [split [read $spec] "\n"]
close $spec
set section ""
set previous ""
set paragraph ""
foreach line [concat $lines {""}] {
  if {[regexp {^[=~\-^]{3,}$} $line] && $previous ne ""} {
    set section $previous
    set paragraph ""
  } elseif {[string trim $line] eq ""} {
    if {[regexp -nocase {clock} $section]} {
      foreach part [split [regsub -all {\s+} $paragraph " "] "."] {
        if {$budget eq "" && [regexp -nocase {insertion} $part] && [regexp -nocase "\\m$noun" $part]
            && [regexp {(\d+(?:\.\d+)?)\s*ps} $part -> figure]} {
          set budget $figure
          set sentence [string trim $part]
        }
      }
    }
    set paragraph ""
  } else {
    append paragraph " " $line
  }
  set previous [string trim $line]
}

set latest [dict get $summary clk latest]
puts ""
puts [format "Clock check took %d s" [expr {[clock seconds] - $start}]]
if {$budget eq ""} {
  puts [format "CLOCK CHECK FAIL (%s): insertion %.2f ps latest, and the specification states no insertion-delay budget for the %s" \
          $corner $latest $noun]
  exit 1
}
puts "  budget: \"$sentence\""
if {$latest > $budget} {
  puts [format "CLOCK CHECK FAIL (%s): insertion %.2f ps latest, over the budget of %s ps" $corner $latest $budget]
  exit 1
}
puts [format "CLOCK CHECK PASS (%s): insertion %.2f ps latest, within %s ps" $corner $latest $budget]
exit 0
