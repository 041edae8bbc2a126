set corner $::env(BUDGET_CORNER)
set view_file $::env(BUDGET_VIEW)
set work $::env(BUDGET_WORK)

proc fail_run {message} {
  puts "PORT BUDGETS FAIL: $message"
  exit 1
}

foreach file [concat $::env(BUDGET_LIBERTY) $view_file $::env(BUDGET_SDC)] {
  if {![file readable $file]} {
    fail_run "missing input $file"
  }
}

# PORTS OF THE VIEW
set view [open $view_file]
set text [read $view]
close $view

set widths [dict create]
foreach {match name from to} [regexp -all -inline {type \("(\w+)"\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $text] {
  dict set widths $name [list $from $to]
}
set ports {}
foreach {match kind name body} [regexp -all -inline {\n    (pin|bus)\("(\w+)"\) \{\n([^\n]*\n[^\n]*\n)} $text] {
  if {![regexp {direction : (\w+);} $body -> direction]} {
    fail_run "no direction for $name in $view_file"
  }
  set range ""
  if {$kind eq "bus"} {
    if {![regexp {bus_type : (\w+);} $body -> type] || ![dict exists $widths $type]} {
      fail_run "no width for bus $name in $view_file"
    }
    lassign [dict get $widths $type] from to
    set range "\[$from:$to\] "
  }
  lappend ports [list $name $direction $range]
}
if {[llength $ports] == 0} {
  fail_run "no ports read from $view_file"
}

# The clock tree inside the tile, from the clock pin to its registers.
set inside [dict create]
foreach side {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.eE+]+)[,"]} $side]
  if {![regexp $pattern $text -> value]} {
    fail_run "no ${side}_clock_tree_path in $view_file"
  }
  dict set inside $side $value
}
set insertion [expr {([dict get $inside min] + [dict get $inside max]) / 2.0}]

# WRAPPER
# A one-instance top with the tile's own port names, so that the tile's SDC
# reads as it stands.
set wrapper [file join $work gat_tile_budget_$corner.v]
set out [open $wrapper w]
puts $out "module gat_tile_budget ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction range
  puts $out "  $direction $range$name;"
}
puts $out "  gat_tile u_tile ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $out "endmodule"
close $out

foreach liberty $::env(BUDGET_LIBERTY) {
  read_liberty $liberty
}
read_liberty $view_file
read_verilog $wrapper
link_design gat_tile_budget
read_sdc $::env(BUDGET_SDC)

# The budgets count from the mean arrival at the tile's registers, which
# the top's tree lines up with its own, so the tile's clock pin must see the
# edge that much earlier than the port delays' reference. With an ideal
# clock the timer already moves the pin earlier by the view's minimum clock
# tree path on one side and its maximum on the other. The latencies below
# make up the difference, and the reports are read back to see that both
# sides land on the mean.
set clock_pin [get_pins u_tile/clk]
set_clock_latency -min [expr {[dict get $inside min] - $insertion}] $clock_pin
set_clock_latency -max [expr {[dict get $inside max] - $insertion}] $clock_pin

proc tile_clock_delays {args} {
  with_output_to_variable text {report_checks {*}$args -group_path_count 1 -format full_clock}
  set found {}
  foreach {match delay} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+\S+\s+clock network delay} $text] {
    lappend found $delay
  }
  return $found
}
foreach args [list [list -from [all_inputs] -path_delay max] [list -from [all_inputs] -path_delay min] \
                   [list -to [all_outputs] -path_delay max] [list -to [all_outputs] -path_delay min]] {
  set delays [tile_clock_delays {*}$args]
  set matched 0
  foreach delay $delays {
    if {abs($delay + $insertion) < 0.01} {
      set matched 1
    }
  }
  if {!$matched} {
    fail_run "the tile's clock pin is at {$delays}, not at [format %.2f [expr {-$insertion}]] ps, for $args"
  }
}

# SLACK BY PORT
proc port_slack {port direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

puts ""
puts "Tile port budgets held by the view $view_file"
puts [format "  corner %s, tile clock tree %.2f to %.2f ps, mean taken as %.2f ps" \
        $corner [dict get $inside min] [dict get $inside max] $insertion]
puts ""
puts [format "  %-18s %-4s %5s %11s %11s" port dir bits "setup (ps)" "hold (ps)"]

set failures {}
set untimed {}
set worst [dict create max {} min {}]
foreach port $ports {
  lassign $port name direction range
  if {$name eq "clk"} {
    continue
  }
  set bits [expr {$range eq "" ? [get_ports $name] : [get_ports "$name\[*\]"]}]
  if {[llength $bits] == 0} {
    fail_run "port $name of the view is not in the wrapper"
  }
  set group [dict create max {} min {}]
  foreach bit $bits {
    foreach delay {max min} {
      set slack [port_slack $bit $direction $delay]
      if {$slack eq ""} {
        lappend untimed "[get_full_name $bit]:$delay"
        continue
      }
      set previous [dict get $group $delay]
      if {$previous eq "" || $slack < [lindex $previous 0]} {
        dict set group $delay [list $slack [get_full_name $bit]]
      }
      set overall [dict get $worst $delay]
      if {$overall eq "" || $slack < [lindex $overall 0]} {
        dict set worst $delay [list $slack [get_full_name $bit]]
      }
      if {$slack < 0} {
        lappend failures "[get_full_name $bit] $delay [format %.2f $slack]"
      }
    }
  }
  set columns {}
  foreach delay {max min} {
    set entry [dict get $group $delay]
    lappend columns [expr {$entry eq "" ? "untimed" : [format %.2f [lindex $entry 0]]}]
  }
  puts [format "  %-18s %-4s %5d %11s %11s" $name [string range $direction 0 2] [llength $bits] {*}$columns]
}

# Scan ports are timed in shift mode only, and inputs that the tile
# leaves unread (the sign-off configuration lists them) have no arc.
set unread {}
set channel [open $::env(BUDGET_ALLOW)]
set allow [read $channel]
close $channel
foreach block [lrange [split [string map {"\[\[allow\]\]" "\x01"} $allow] "\x01"] 1 end] {
  set names [string first "names" $block]
  set end [string first "\"\]" $block $names]
  if {[regexp {what\s*=\s*"unread_input"} $block] && $names >= 0 && $end > $names} {
    foreach {match name} [regexp -all -inline {"([^"]+)"} [string range $block $names $end]] {
      lappend unread $name
    }
  }
}
set functional_untimed {}
set allowed 0
set scan 0
foreach item $untimed {
  set bit [lindex [split $item :] 0]
  if {[string match scan_* $item]} {
    incr scan
  } elseif {$bit in $unread} {
    incr allowed
  } else {
    lappend functional_untimed $item
  }
}

puts ""
foreach delay {max min} label {setup hold} {
  set entry [dict get $worst $delay]
  if {$entry ne ""} {
    puts [format "  worst %-5s slack %8.2f ps at %s" $label {*}$entry]
  }
}
puts "  [llength $untimed] port sides without a timing arc in the view: $scan of scan ports, $allowed of unread inputs, [llength $functional_untimed] others"
if {[llength $functional_untimed]} {
  puts "    [lrange $functional_untimed 0 9]"
}

if {[llength $failures] || [llength $functional_untimed]} {
  puts "PORT BUDGETS FAIL ($corner): [llength $failures] port sides over their budget, [llength $functional_untimed] untimed"
  foreach item [lrange $failures 0 19] {
    puts "  $item"
  }
  exit 1
}
puts "PORT BUDGETS PASS ($corner)"
exit 0
