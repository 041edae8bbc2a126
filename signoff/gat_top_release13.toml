include = ["signoff/gat_top.limits.toml", "signoff/gat_top_sources.toml"]
name = "gat_top-$variant"
design = "build/eco13/$variant/gat_top.json"

[vars]
variant = "base13"
start = "base12"
tile = "base11"

[files]
synth = "build/eco13/$variant/gat_top.v"
def = "build/gat_top/pnr/results/asap7/gat_top/$variant/6_final.def"
gds = "build/gat_top/pnr/results/asap7/gat_top/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gat_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gat_top_shift.sdc"]

# HARDENED TILE
# Release 1.1's tile, its views copied, judged by release 1.1's own run.
[[macro]]
name = "gat_tile"
lef = "build/gat_tile/pnr/results/asap7/gat_tile/$variant/gat_tile.lef"
gds = "build/gat_tile/pnr/results/asap7/gat_tile/$variant/6_final.gds"
report = "build/signoff/gat_tile-$tile/report.json"
lib = { slow = "build/gat_tile/pnr/results/asap7/gat_tile/$variant/gat_tile_slow.lib", typical = "build/gat_tile/pnr/results/asap7/gat_tile/$variant/gat_tile_typical.lib", fast = "build/gat_tile/pnr/results/asap7/gat_tile/$variant/gat_tile_fast.lib" }
model = ["rtl/gat_pkg.sv", "rtl/gat_clock_gate.sv", "rtl/gat_rf128x64.sv", "rtl/gat_rf64x64.sv", "rtl/gat_tile.sv", "rtl/gat_tile_cfg.sv", "rtl/gat_src_*.sv", "rtl/gat_issue*.sv", "rtl/gat_dst_*.sv", "rtl/gat_logit.sv", "rtl/gat_exp.sv", "rtl/gat_lane_mul.sv", "rtl/gat_accum.sv", "rtl/gat_round.sv", "rtl/gat_recip.sv", "rtl/gat_sweep.sv", "rtl/gat_fp_*.sv"]

# MACROS INSIDE THE TILE
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["in_data[158]", "in_data[159]", "in_data[174]", "in_data[175]", "in_data[190]", "in_data[191]", "in_data[206]", "in_data[207]", "in_data[222]", "in_data[223]", "in_data[238]", "in_data[239]", "in_data[243]", "in_data[244]", "in_data[245]", "in_data[246]", "in_data[247]", "in_data[248]", "in_data[249]", "in_data[250]", "in_data[251]", "in_data[252]", "in_data[253]"]
reason = "the reserved bits of the ingress beat are ignored, as the specification states"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats IDLE like BUSY and NONSEQ like SEQ, so only htrans[1] is read"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's own chains 4 to 6 stitched after placement; chains 0 to 3 run through the tiles and their lockup latches in the RTL"

# Lockup latches in the RTL, where each of the four chains through the
# tiles enters a tile.
[[allow]]
what = "latch"
names = ["g_scan*"]
reason = "scan lockup latches in front of each tile's scan inputs, transparent while the clock is low, so that a chain may cross from one tile's tree to the next"

# PORT BUDGETS
# Ingress, egress and AHB-Lite come from the specification's limits in
# functional mode, and shift keeps the same figures. Scan pins and the
# asynchronous resets are the project's own. Every input has the same
# driver and every output the same load.
[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
modes = ["shift"]

[[timing.port]]
name = "out_*"
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]
modes = ["shift"]

[[timing.port]]
name = "ahb_*"
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
modes = ["shift"]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
modes = ["func"]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
modes = ["shift"]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hrst_n"]
modes = ["func"]
reason = "each reset pin asserts asynchronously at its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hrst_n"]
modes = ["shift"]
reason = "shift mode has no reset bypass, so the reset pins reach only their synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.write_toggle", "u_regs.status_ack", "regs_rst_n", "u_regs_core.write_ack", "u_regs_core.status_toggle", "regs_core_rst_n"]
reason = "handshake toggles and each side's view of the other side's reset, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.write_control", "u_regs.write_data", "u_regs_core.held_*"]
reason = "held words, stable from their toggle until the acknowledge returns and sampled once the synchronized toggle moves"

# RELEASE 1.3
# Release 1.3's top is release 1.2's routed top changed by a functional ECO
# (the register block's resets). Outline, pins, pin order and ports stay,
# and no cell of release 1.2 moves. The cells that the ECO left without a
# load are removed, and only they.
[frozen]
start = "build/gat_top/pnr/results/asap7/gat_top/$start/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement"]
except = ["_26695_", "_41389_", "_41390_", "_41491_", "_41492_", "rebuffer1350", "rebuffer6653", "rebuffer9053", "rebuffer9653", "rebuffer9654"]
reason = "the cells of release 1.2 that the ECO left without a load (the kept write's old next-state gates and the held word enable's buffers and inverters, eco/release13/eco_plan_top.py) are removed, and no other cell moves or goes"
