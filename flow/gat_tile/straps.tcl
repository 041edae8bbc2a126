# M5 straps of the tile grid, read by the grid and by the pin placement,
# which keeps M5 pins clear of them. The offset is to the first centre.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
