source [file join [file dirname [info script]] straps.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Adds the VDD and VSS straps of one strap set to a grid.
proc add_straps {grid layer strap} {
  lassign $strap centre pitch width spacing
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $centre
}

# STANDARD-CELL GRID
# Rails and M5 to M7 serve the spine and the channels. M8 and M9 form the
# dense supply mesh over the whole die, fed from bumps on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_straps core M5 $m5_strap
add_straps core M6 $m6_strap
add_straps core M7 $m7_strap
add_straps core M8 $m8_strap
add_straps core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at the rule deck's cut spacing, wider than the router's.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILE GRID
# Each tile brings its M6 straps as pins. M7 straps across it drop onto
# them and rise to the mesh.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells gat_tile
add_straps tiles M7 $m7_strap
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tiles -layers {M7 M8}
