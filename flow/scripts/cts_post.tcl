# AFTER THE CLOCK TREE
# 1. Hang each SRAM on the register tree: a buffer of its own, near its
#    clock pins, driven from the net above the leaf whose tree buffer is
#    nearest the pins, among the leaves below the net that the pins were on.
#    The SRAM then sees the leaves' latency, and no leaf carries a macro's
#    clock load and wire (hung on a leaf directly, two SRAMs slowed their
#    leaves' flops by 75 ps and their clock edges to 144 ps at TT).
# 2. Read the SDC again with the tree built, so that the port budgets count
#    from the registers' mean clock arrival, then repair setup and hold.
set block [ord::get_db_block]

proc lamone_tree_buffer {inst} {
  expr {$inst ne "NULL" && [string match "clkbuf*" [$inst getName]]}
}

# Root net of a tree net: climb through tree buffers.
proc lamone_tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![lamone_tree_buffer $driver]} {
      return $net
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return $net
    }
    set net $input
  }
}

# Leaves: outputs of tree buffers that drive at least one register clock pin.
set leaves {}
foreach inst [$block getInsts] {
  if {![lamone_tree_buffer $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set sinks 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
        incr sinks
      }
      if {[[$load getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      set box [$inst getBBox]
      set parent ""
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set parent [$input getNet]
        }
      }
      lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [[lamone_tree_root $net] getName] $parent]
    }
  }
}

set hung 0
set by_macro {}
foreach entry $::lamone_macro_clocks {
  lassign $entry inst_name pin_name net_name
  dict lappend by_macro "$inst_name $net_name" $pin_name
}
dict for {key pin_names} $by_macro {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set px 0
  set py 0
  foreach pin_name $pin_names {
    set pin_box [[$inst findITerm $pin_name] getBBox]
    set px [expr {$px + ([$pin_box xMin] + [$pin_box xMax]) / 2 / [llength $pin_names]}]
    set py [expr {$py + ([$pin_box yMin] + [$pin_box yMax]) / 2 / [llength $pin_names]}]
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y root parent
    if {$root ne $net_name || $parent eq ""} {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    # The pins' net got no tree (too few sinks): hang them back on it.
    set best [$block findNet $net_name]
    if {$best eq "NULL"} {
      utl::error FLW 941 "No clock net for $inst_name (was $net_name)"
    }
  }
  set loads {}
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $best
    lappend loads [get_pins $inst_name/$pin_name]
  }
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
    -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
    -buffer_name clkbuf_sram -net_name clknet_sram
  incr hung [llength $pin_names]
}
utl::info FLW 942 "$hung macro clock pins hung on the register tree"

# TIMING WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(LAMONE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HARDENED BLOCKS
# The tree builder balances a block's clock pin by the latest register of
# the block's view, so the block's registers come on average early against
# the top's. Buffers in front of each block's clock pin delay it until the
# block's mean register arrival (its pin plus the mean insertion delay that
# the block's views record) meets the top registers' mean at the slow
# corner. BLOCK_INSERTION lists master, clock pin and the file with the
# block's mean insertion delay in ps.
proc lamone_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  utl::error FLW 944 "No clock arrival at $pin in the $corner corner."
}
if {[info exists ::env(BLOCK_INSERTION)] && $::env(BLOCK_INSERTION) ne ""} {
  set target [mean_clock_arrival clk slow]
  foreach {master clock_pin file} $::env(BLOCK_INSERTION) {
    set stream [open $file]
    set inside [string trim [read $stream]]
    close $stream
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set pin [get_pins [$inst getName]/$clock_pin]
      set added 0
      set arrival [lamone_arrival $pin slow]
      set before $arrival
      while {$added < 16} {
        set late_by [expr {$target - ($arrival + $inside)}]
        if {$late_by < 8.0} {
          break
        }
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $pin] \
          -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay]
        incr added
        estimate_parasitics -placement
        set arrival [lamone_arrival $pin slow]
      }
      utl::info FLW 946 [format "%s: %d buffers at %s, block registers %.1f -> %.1f ps against the top's %.1f ps (slow)" \
        [$inst getName] $added $clock_pin [expr {$before + $inside}] [expr {$arrival + $inside}] $target]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
repair_timing_helper
detailed_placement
check_placement -verbose
