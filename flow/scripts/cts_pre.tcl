# BEFORE THE CLOCK TREE
# The SRAMs' clock pins leave the tree builder's view, so that it does not
# give them a macro tree of their own, ahead of the registers. cts_post.tcl
# hangs each one on the nearest leaf of the register tree that it came from.
# Only the masters named in SRAM_MASTERS are taken off; hardened blocks stay
# sinks of the tree with their own insertion delay.
set ::lamone_macro_clocks {}
set block [ord::get_db_block]
set sram_masters [expr {[info exists ::env(SRAM_MASTERS)] ? $::env(SRAM_MASTERS) : {}}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set sram 0
  foreach pattern $sram_masters {
    if {[string match $pattern [$master getName]]} {
      set sram 1
    }
  }
  if {!$sram} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [$mterm getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::lamone_macro_clocks [list [$inst getName] [$mterm getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "[llength $::lamone_macro_clocks] macro clock pins taken off the tree"
