# The final revision of the tile, signed off in the final revision's copy
# of the project (eco/final.mk), where designs/, rtl/ and build/ are the
# final revision's.
include = "signoff/gat_tile.limits.toml"
name = "gat_tile-$variant"
design = "designs/gat_tile.json"

[vars]
variant = "final11"
start = "final"

[files]
synth = "build/eco/$variant/gat_tile.v"
def = "build/gat_tile/pnr/results/asap7/gat_tile/$variant/6_final.def"
gds = "build/gat_tile/pnr/results/asap7/gat_tile/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gat_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gat_tile_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# EDGE CHOICE BENCH
# The final revision's tile bench with the port-level edge choice checker
# beside it, on the bench's nets to the tile's ports.
[[extra_bench]]
top = "gat_tile_choice_tb"
files = ["tb/gat_tile_choice_tb.sv", "tb/gat_edge_choice_check.sv", "tb/gat_tile_tb.sv"]
plusargs = ["+test=backtoback", "+test=exact", "+test=powerlaw", "+test=random", "+test=rel_random", "+test=reset_mid", "+test=starve"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# PORT BUDGETS
# The tile's own budgets, derived in the specification from the one-cycle
# paths across the tile boundary.
[[timing.port]]
name = "xbar_grant"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "xbar_req_*"
output_ns = [0.0, 0.632]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

# RELEASE 1.1
# Release 1.1's final tile is release 1.0's final tile changed by a
# functional ECO (the specification's Edge choice). Release 1.0's final
# tile kept the base tile's outline, pins, pin order and ports (its own
# [frozen] run, release-signoff-2); release 1.1 keeps them, and no cell of
# release 1.0 moves or goes.
[frozen]
start = "build/gat_tile/pnr/results/asap7/gat_tile/$start/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement"]

# The specification's utilization of the final revision, 66% at least, is
# met on the placed tile (the project's floorplan check); here it is held
# on the routed one, which can only be higher. 2,387.6 um2 are the macros.
[[goal]]
figure = "final_utilization"
value = "cell_area_um2 / (core_area_um2 - 2387.6)"
min = 0.66
