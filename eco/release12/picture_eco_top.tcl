# The ECO'd top around an ECO's cells, which are highlighted (cells only):
# ECO_CELLS and ECO_FLOPS name them, release 1.2's dealer cap by default.
# Highlighting needs the GUI: run with -gui under an offscreen Qt platform.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set eco_cells [expr {[info exists ::env(ECO_CELLS)] ? $::env(ECO_CELLS) : "eco12_*"}]
set eco_flops [expr {[info exists ::env(ECO_FLOPS)] ? $::env(ECO_FLOPS) : "u_dealer.below_cap*"}]
select -type Inst -name $eco_cells -highlight 0
select -type Inst -name $eco_flops -highlight 1

# Area around the new cells
set block [ord::get_db_block]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match $eco_cells [$inst getName]] || [string match $eco_flops [$inst getName]]} {
    lappend xs [lindex [$inst getLocation] 0]
    lappend ys [lindex [$inst getLocation] 1]
  }
}
set units [$block getDbUnitsPerMicron]
set margin [expr {6 * $units}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($units)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($units)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($units)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($units)}]]

set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {Layers/M1 false} -display_option {Layers/M2 false}}
foreach layer {M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $area -resolution 0.03 {*}$options $::env(IMAGE_ZOOM_FILE)
exit
