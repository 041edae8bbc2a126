set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

source [file join [file dirname [info script]] layout.tcl]

# REGISTER BLOCK
# The AHB-Lite slave on hclk is held in the upper part of the spine, under
# the channel between the first two tiles of the upper row that brings the
# wires of its north pins. Its core side and the counters stay free and
# settle in the spine. (Held in the channel itself at first, the block
# filled it, and global routing overflowed there at 145% of capacity.)
set west [[$block findInst u_tile_0] getBBox]
set east [[$block findInst u_tile_1] getBBox]
set lower [[$block findInst u_tile_3] getBBox]
set middle [expr {([$west xMax] + [$east xMin]) / 2}]
set half_width [expr {round(20.0 * $dbu)}]
set spine_top [expr {[$west yMin] - round(0.54 * $dbu)}]
set spine_bottom [expr {$spine_top - round(24.3 * $dbu)}]

set region [odb::dbRegion_create $block register_block]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$middle - $half_width}] $spine_bottom \
  [expr {$middle + $half_width}] $spine_top
set group [odb::dbGroup_create $region register_block]

set members 0
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  utl::error FLW 941 "No instance of the register block (u_regs) found."
}
utl::info FLW 942 "Register block region holds $members instances."

# CHANNELS
# The channels between tiles carry the wires from the north pins and the
# tiles' sides; soft blockages keep global placement's logic out of them,
# while repair may still put buffers there.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gat_tile"} {
    lappend tiles [$inst getBBox]
  }
}
set channels 0
foreach a $tiles {
  foreach b $tiles {
    if {[$b xMin] <= [$a xMax] || [$b yMin] != [$a yMin]} {
      continue
    }
    if {[$b xMin] - [$a xMax] > round(2 * $channel * $dbu)} {
      continue
    }
    set blockage [odb::dbBlockage_create $block [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
    $blockage setSoft
    incr channels
  }
}
utl::info FLW 943 "Soft placement blockages over $channels channels."
