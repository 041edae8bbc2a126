source [file join [file dirname [info script]] .. scripts port_rows.tcl]
source [file join [file dirname [info script]] straps.tcl]
source [file join [file dirname [info script]] layout.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPINE AND CHANNEL
# The spine runs between the tile rows, and the register block sits in the
# channel between the first two tiles of the upper row.
set tile [[ord::get_db] findMaster gat_tile]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set channel_centre [expr {$tile_width + $channel / 2}]
set spine_bottom $tile_height
set spine_top [expr {$tile_height + $spine}]

# WEST AND EAST
# Ingress and egress enter the spine directly on M4, three tracks apart.
set offset 0.012
set pitch 0.048
set min_pitch 0.144
set placed {}

set tracks [free_tracks [expr {$spine_bottom + 0.5}] [expr {$spine_bottom + 3.8}] $offset $pitch $min_pitch {} 0]
lappend placed {*}[place_port_group $block {clk rst_n scan_en scan_in scan_out} west M4 $tracks 0.024 0.192]

set tracks [free_tracks [expr {$spine_bottom + 4.3}] [expr {$spine_top - 0.5}] $offset $pitch $min_pitch {} 0]
lappend placed {*}[place_port_group $block {in_valid in_ready in_data} west M4 $tracks 0.024 0.192]

set tracks [free_tracks [expr {$spine_bottom + 0.5}] [expr {$spine_top - 0.5}] $offset $pitch $min_pitch {} 0]
lappend placed {*}[place_port_group $block {out_valid out_ready out_last out_data} east M4 $tracks 0.024 0.192]

# NORTH
# AHB-Lite comes down over the channel on M7, which crosses the tiles,
# clear of the M7 straps.
set tracks [free_tracks [expr {$channel_centre - 11.0}] [expr {$channel_centre + 11.0}] \
  0.016 0.064 0.192 [list $m7_strap] 0.3]
lappend placed {*}[place_port_group $block \
  {hclk hrst_n ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata} \
  north M7 $tracks 0.032 0.256]

check_all_placed $block $placed
