include = "signoff/gat_tile.limits.toml"
name = "gat_tile-$variant"
design = "designs/gat_tile.json"

[vars]
variant = "base11"
start = "base"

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_data[16]", "cfg_data[17]", "cfg_data[18]", "cfg_data[19]", "cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]",
         "xbar_in_data[151]", "xbar_in_data[152]", "xbar_in_data[153]", "xbar_in_data[154]"]
reason = "the gain half of a configuration word and the relation field are read only by the final revision"

# EDGE CHOICE BENCH
# The released tile bench with the port-level edge choice checker beside it,
# on the bench's nets to the tile's ports.
[[extra_bench]]
top = "gat_tile_choice_tb"
files = ["tb/gat_tile_choice_tb.sv", "tb/gat_edge_choice_check.sv", "tb/gat_tile_tb.sv"]
plusargs = ["+test=backtoback", "+test=exact", "+test=powerlaw", "+test=random", "+test=random +seed=3", "+test=reset_mid", "+test=starve"]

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
# Release 1.1's tile is release 1.0's routed tile changed by a functional
# ECO (the specification's Edge choice). Outline, pins, pin order and ports
# stay, and no cell of release 1.0 moves or goes.
[frozen]
start = "build/gat_tile/pnr/results/asap7/gat_tile/$start/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement"]
