source [file join [file dirname [info script]] layout.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ROWS OF TILES
# Three tiles a row either side of the spine. The upper row stands R0 with
# its pins facing down onto the spine, the lower row is mirrored (MX) with
# its pins facing up. Every position is a multiple of 1.728 um, which keeps
# the tiles' M5 pins on the top's tracks.

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gat_tile" && [string match u_tile_* [$inst getName]]} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 6} {
  utl::error FLW 931 "Found [llength $tiles] tiles, expected 6."
}

set master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_width [expr {double([$master getWidth]) / $dbu}]
set tile_height [expr {double([$master getHeight]) / $dbu}]
set rows [list \
  [list [lrange $tiles 0 2] [expr {$tile_height + $spine}] R0] \
  [list [lrange $tiles 3 5] 0.0 MX]]

foreach row $rows {
  lassign $row names y orient
  set x 0.0
  foreach name $names {
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      utl::error FLW 932 "Tile $name does not fit the die."
    }
    utl::info FLW 933 [format "%-10s %-3s %8.3f %8.3f" $name $orient \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set x [expr {$x + $tile_width + $channel}]
  }
}
