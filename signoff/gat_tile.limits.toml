kind = "block"
kit = "asap7"
cells = 94000                  # ceiling: twice the planned 47,000

[limits]
ir_drop_pct = 0.7              # tile share of the 3% static drop per rail; the top takes 2.3

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909              # 1.1 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.027]

# SRAM POWER FOR STATIC DROP
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# LAYERS
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# THROUGHPUT
[[goal]]
figure = "bench_edges_per_kcycle"   # FIGURE edges_per_kcycle from the tile bench's workload run
min = 1000

# OUTLINE
[[goal]]
figure = "die_area_um2"             # 61% utilization at base: 8,334 um2 of cells / 0.61 + 2,388 um2 of macros
max = 16050
