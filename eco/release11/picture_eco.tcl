# The ECO'd tile around the ECO's cells, which are highlighted (cells
# only; the whole tile comes from flow/scripts/picture.tcl). Highlighting needs the GUI: run with -gui under an offscreen
# Qt platform.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

select -type Inst -name "eco11_*" -highlight 0
select -type Inst -name "u_src.u_issue.formed_*" -highlight 0

set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {Layers/M1 false} -display_option {Layers/M2 false}}
# Around the new cells
set block [ord::get_db_block]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match eco11_* [$inst getName]]} {
    lappend xs [lindex [$inst getLocation] 0]
    lappend ys [lindex [$inst getLocation] 1]
  }
}
set units [$block getDbUnitsPerMicron]
set margin [expr {8 * $units}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($units)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($units)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($units)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($units)}]]
set cells_only $options
foreach layer {M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend cells_only -display_option [list Layers/$layer false]
}
save_image -area $area -resolution 0.02 {*}$cells_only $::env(IMAGE_ZOOM_FILE)
exit
