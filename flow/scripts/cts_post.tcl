# AFTER THE CLOCK TREE
# 1. Hang each SRAM clock pin on the register tree: the leaf net whose
#    driving tree buffer is nearest the pin, among the leaves below the net
#    that the pin was on.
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
      lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [[lamone_tree_root $net] getName]]
    }
  }
}

set hung 0
foreach entry $::lamone_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y root
    if {$root ne $net_name} {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    # The pin's net got no tree (too few sinks): hang it back on its net.
    set best [$block findNet $net_name]
    if {$best eq "NULL"} {
      utl::error FLW 941 "No clock net for $inst_name/$pin_name (was $net_name)"
    }
  }
  $iterm connect $best
  incr hung
}
utl::info FLW 942 "$hung macro clock pins hung on the register tree"

# TIMING WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(LAMONE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
