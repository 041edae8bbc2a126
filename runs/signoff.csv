name,figure,value
gat_tile-base,bench_edges_per_kcycle,1000
gat_tile-base,cell_area_um2,9308.02
gat_tile-base,core_area_um2,16040.3
gat_tile-base,die_area_um2,16040.3
gat_tile-base,excepted_endpoints,0
gat_tile-base,exceptions,2
gat_tile-base,hold_slack_ns,0.008643
gat_tile-base,period_ns,0.909
gat_tile-base,power_mw,93.3067
gat_tile-base,setup_slack_ns,0.013098
gat_tile-base,synth_cells,52245
gat_tile-base,timed_endpoints,43736
gat_tile-base,wire_length_um,335610
