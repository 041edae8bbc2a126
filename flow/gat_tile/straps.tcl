# M5 straps of the tile grid, read by the grid and by the pin placement,
# which keeps M5 pins clear of them. The offset is to the first centre.
# At 5.4 um the static drop reached 1.02% (VDD) and 1.11% (VSS) against
# the tile's 0.7%, most of it along the M1 and M2 rails between straps.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
