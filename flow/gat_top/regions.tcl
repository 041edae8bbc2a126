set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# REGISTER BLOCK
# The AHB-Lite slave on hclk is held in the upper half of the channel between
# the first two tiles of the upper row, under its pins. Its core side and the
# counters stay free and settle in the spine.
set west [[$block findInst u_tile_0] getBBox]
set east [[$block findInst u_tile_1] getBBox]
set halo [expr {round(1.08 * $dbu)}]

set region [odb::dbRegion_create $block register_block]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$west xMax] + $halo}] [expr {([$west yMin] + [$west yMax]) / 2}] \
  [expr {[$east xMin] - $halo}] [$die yMax]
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
