rtl/gat_pkg.sv
rtl/models/fakeregfile_128x64.v
rtl/models/fakeregfile_64x64.v
scripts/xcheck/gat_tile_xcheck.sv
