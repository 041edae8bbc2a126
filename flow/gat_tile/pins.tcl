source [file join [file dirname [info script]] .. scripts port_rows.tcl]
source [file join [file dirname [info script]] straps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]

# PORT GROUPS
# Every port sits on the bottom edge, which faces the spine in the upper row
# of tiles and, mirrored, in the lower row. Groups run west to east in the
# order of the spine: dealer, configuration, crossbar, results. Each group
# spans the given share of the edge.
set groups {
  {0.020 0.330 {src_valid src_kind src_data src_beat_credit src_score_credit src_rec_credit src_level}}
  {0.335 0.385 {clk rst_n cfg_valid cfg_addr cfg_data}}
  {0.395 0.765 {xbar_req_valid xbar_req_dest xbar_req_data xbar_grant xbar_in_valid xbar_in_data xbar_in_credit}}
  {0.770 0.800 {batch_go tile_idle scan_en scan_in scan_out}}
  {0.810 0.975 {res_valid res_data res_credit}}
}

# M5 pins on every third track, clear of the M5 straps, so two escape tracks
# stay free beside each pin.
set m5_offset 0.012
set m5_pitch 0.048
set min_pitch 0.144
set keepout 0.132                       ;# room for the strap vias at the first rail, and half a pin
set straps [list [list $m5_strap_offset $m5_strap_pitch $m5_strap_width $m5_strap_spacing]]

set placed {}
foreach group $groups {
  lassign $group start end ports
  set tracks [free_tracks [expr {$start * $width}] [expr {$end * $width}] \
    $m5_offset $m5_pitch $min_pitch $straps $keepout]
  lappend placed {*}[place_port_group $block $ports south M5 $tracks 0.024 0.192]
}
check_all_placed $block $placed
