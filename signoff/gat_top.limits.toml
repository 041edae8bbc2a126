kind = "block"
kit = "asap7"
cells = 54000                  # ceiling: twice the planned 27,000, tiles excluded

[limits]
ir_drop_pct = 2.3              # top share of the 3% static drop per rail; each tile takes 0.7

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

# FABRIC CLOCK
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 1.25               # 800 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# INGRESS, both directions of the interface
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
against = "mean"

# EGRESS, both directions of the interface
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]
against = "mean"

# AHB-LITE
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
against = "mean"

# LAYERS
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT
[[goal]]
figure = "bench_edges_per_kcycle"   # FIGURE edges_per_kcycle from the top bench's workload run
min = 3500

# The same rate on uniformly random destinations, whatever the sources' out-degree:
# FIGURE lines of the top bench's degree run, one for each of its measured batches.
[[goal]]
figure = "bench_degree64_edges_per_kcycle"   # sources of 64 edges
min = 3500

[[goal]]
figure = "bench_mixed_edges_per_kcycle"      # sources of 1 to 100 edges
min = 3500

[[goal]]
figure = "bench_dealer_edges_per_kcycle"     # sources of 7 to 10 edges
min = 3500

# OUTLINE
[[goal]]
figure = "die_area_um2"             # six 155.52 x 103.14 um tiles, 10.368 um channels, 64.8 um spine
max = 132100
