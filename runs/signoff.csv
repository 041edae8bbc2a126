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
gat_tile-base11,bench_edges_per_kcycle,1000
gat_tile-base11,cell_area_um2,9318.38
gat_tile-base11,core_area_um2,16040.3
gat_tile-base11,die_area_um2,16040.3
gat_tile-base11,excepted_endpoints,0
gat_tile-base11,exceptions,2
gat_tile-base11,hold_slack_ns,0.008643
gat_tile-base11,period_ns,0.909
gat_tile-base11,power_mw,93.3359
gat_tile-base11,setup_slack_ns,0.013088
gat_tile-base11,synth_cells,52333
gat_tile-base11,timed_endpoints,43760
gat_tile-base11,wire_length_um,336200
gat_top-base,bench_batch_edges_per_kcycle,3205
gat_top-base,bench_cycles,24047
gat_top-base,bench_dealer_batch_edges_per_kcycle,2363
gat_top-base,bench_dealer_edges_per_kcycle,3494
gat_top-base,bench_dealer_turnaround_cycles,823
gat_top-base,bench_degree64_batch_edges_per_kcycle,2392
gat_top-base,bench_degree64_edges_per_kcycle,3518
gat_top-base,bench_degree64_turnaround_cycles,823
gat_top-base,bench_edges_per_kcycle,3589
gat_top-base,bench_hot_batch_edges_per_kcycle,1832
gat_top-base,bench_hot_edges_per_kcycle,2792
gat_top-base,bench_hot_turnaround_cycles,823
gat_top-base,bench_mixed_batch_edges_per_kcycle,2352
gat_top-base,bench_mixed_edges_per_kcycle,3470
gat_top-base,bench_mixed_turnaround_cycles,823
gat_top-base,bench_power_from_ns,7815.1
gat_top-base,bench_power_to_ns,21755.6
gat_top-base,bench_turnaround_cycles,823
gat_top-base,cell_area_um2,4878.18
gat_top-base,core_area_um2,132096
gat_top-base,die_area_um2,132096
gat_top-base,excepted_endpoints,832
gat_top-base,exceptions,14
gat_top-base,hold_slack_ns,0.011563
gat_top-base,max_delays_ns,0.909
gat_top-base,period_ns,0.909
gat_top-base,power_mw,577.125
gat_top-base,setup_slack_ns,0.033795
gat_top-base,synth_cells,22956
gat_top-base,timed_endpoints,30156
gat_top-base,wire_length_um,732053
gat_top-base11,bench_batch_edges_per_kcycle,3267
gat_top-base11,bench_cycles,23592
gat_top-base11,bench_dealer_batch_edges_per_kcycle,2376
gat_top-base11,bench_dealer_edges_per_kcycle,3523
gat_top-base11,bench_dealer_turnaround_cycles,823
gat_top-base11,bench_degree64_batch_edges_per_kcycle,2425
gat_top-base11,bench_degree64_edges_per_kcycle,3590
gat_top-base11,bench_degree64_turnaround_cycles,823
gat_top-base11,bench_edges_per_kcycle,3668
gat_top-base11,bench_hot_batch_edges_per_kcycle,1845
gat_top-base11,bench_hot_edges_per_kcycle,2821
gat_top-base11,bench_hot_turnaround_cycles,823
gat_top-base11,bench_mixed_batch_edges_per_kcycle,2405
gat_top-base11,bench_mixed_edges_per_kcycle,3588
gat_top-base11,bench_mixed_turnaround_cycles,823
gat_top-base11,bench_power_from_ns,7669.7
gat_top-base11,bench_power_to_ns,21342.9
gat_top-base11,bench_turnaround_cycles,823
gat_top-base11,cell_area_um2,4878.18
gat_top-base11,core_area_um2,132096
gat_top-base11,die_area_um2,132096
gat_top-base11,excepted_endpoints,832
gat_top-base11,exceptions,14
gat_top-base11,hold_slack_ns,0.011563
gat_top-base11,max_delays_ns,0.909
gat_top-base11,period_ns,0.909
gat_top-base11,power_mw,577.669
gat_top-base11,setup_slack_ns,0.033795
gat_top-base11,synth_cells,22956
gat_top-base11,timed_endpoints,30156
gat_top-base11,wire_length_um,732053
gat_top-base13,bench_batch_edges_per_kcycle,3260
gat_top-base13,bench_cycles,23585
gat_top-base13,bench_dealer_batch_edges_per_kcycle,2400
gat_top-base13,bench_dealer_edges_per_kcycle,3575
gat_top-base13,bench_dealer_turnaround_cycles,823
gat_top-base13,bench_degree64_batch_edges_per_kcycle,2436
gat_top-base13,bench_degree64_edges_per_kcycle,3614
gat_top-base13,bench_degree64_turnaround_cycles,823
gat_top-base13,bench_edges_per_kcycle,3660
gat_top-base13,bench_hot_batch_edges_per_kcycle,1840
gat_top-base13,bench_hot_edges_per_kcycle,2810
gat_top-base13,bench_hot_turnaround_cycles,823
gat_top-base13,bench_mixed_batch_edges_per_kcycle,2389
gat_top-base13,bench_mixed_edges_per_kcycle,3552
gat_top-base13,bench_mixed_turnaround_cycles,823
gat_top-base13,bench_power_from_ns,7635.1
gat_top-base13,bench_power_to_ns,21336.5
gat_top-base13,bench_turnaround_cycles,823
gat_top-base13,cell_area_um2,4912.76
gat_top-base13,core_area_um2,132096
gat_top-base13,die_area_um2,132096
gat_top-base13,excepted_endpoints,832
gat_top-base13,exceptions,14
gat_top-base13,hold_slack_ns,0.01156
gat_top-base13,max_delays_ns,0.909
gat_top-base13,period_ns,0.909
gat_top-base13,power_mw,578.408
gat_top-base13,setup_slack_ns,0.007581
gat_top-base13,synth_cells,23249
gat_top-base13,timed_endpoints,30180
gat_top-base13,wire_length_um,736450
gat_tile-final,bench_edges_per_kcycle,1000
gat_tile-final,cell_area_um2,10128.8
gat_tile-final,core_area_um2,16040.3
gat_tile-final,die_area_um2,16040.3
gat_tile-final,excepted_endpoints,0
gat_tile-final,exceptions,2
gat_tile-final,final_utilization,0.741885
gat_tile-final,hold_slack_ns,0.008341
gat_tile-final,period_ns,0.909
gat_tile-final,power_mw,94.2363
gat_tile-final,setup_slack_ns,0.003488
gat_tile-final,synth_cells,56371
gat_tile-final,timed_endpoints,48740
gat_tile-final,wire_length_um,349073
gat_tile-final11,bench_edges_per_kcycle,1000
gat_tile-final11,cell_area_um2,10139.1
gat_tile-final11,core_area_um2,16040.3
gat_tile-final11,die_area_um2,16040.3
gat_tile-final11,excepted_endpoints,0
gat_tile-final11,exceptions,2
gat_tile-final11,final_utilization,0.742644
gat_tile-final11,hold_slack_ns,0.008341
gat_tile-final11,period_ns,0.909
gat_tile-final11,power_mw,94.2872
gat_tile-final11,setup_slack_ns,0.002827
gat_tile-final11,synth_cells,56459
gat_tile-final11,timed_endpoints,48764
gat_tile-final11,wire_length_um,349763
gat_top-final,bench_batch_edges_per_kcycle,3212
gat_top-final,bench_clear_write_wait_hcycles,92
gat_top-final,bench_cycles,24145
gat_top-final,bench_edges_per_kcycle,3599
gat_top-final,bench_turnaround_cycles,823
gat_top-final,cell_area_um2,5158.36
gat_top-final,core_area_um2,132096
gat_top-final,die_area_um2,132096
gat_top-final,excepted_endpoints,852
gat_top-final,exceptions,14
gat_top-final,hold_slack_ns,0.011174
gat_top-final,max_delays_ns,0.909
gat_top-final,period_ns,0.909
gat_top-final,power_mw,583.434
gat_top-final,setup_slack_ns,0.01815
gat_top-final,synth_cells,24841
gat_top-final,timed_endpoints,32616
gat_top-final,wire_length_um,772112
gat_top-final11,bench_batch_edges_per_kcycle,3243
gat_top-final11,bench_clear_write_wait_hcycles,92
gat_top-final11,bench_cycles,23871
gat_top-final11,bench_dealer_batch_edges_per_kcycle,2376
gat_top-final11,bench_dealer_edges_per_kcycle,3523
gat_top-final11,bench_dealer_turnaround_cycles,823
gat_top-final11,bench_degree64_batch_edges_per_kcycle,2425
gat_top-final11,bench_degree64_edges_per_kcycle,3590
gat_top-final11,bench_degree64_turnaround_cycles,823
gat_top-final11,bench_edges_per_kcycle,3637
gat_top-final11,bench_mixed_batch_edges_per_kcycle,2405
gat_top-final11,bench_mixed_edges_per_kcycle,3588
gat_top-final11,bench_mixed_turnaround_cycles,823
gat_top-final11,bench_turnaround_cycles,823
gat_top-final11,cell_area_um2,5158.36
gat_top-final11,core_area_um2,132096
gat_top-final11,die_area_um2,132096
gat_top-final11,excepted_endpoints,852
gat_top-final11,exceptions,14
gat_top-final11,hold_slack_ns,0.011174
gat_top-final11,max_delays_ns,0.909
gat_top-final11,period_ns,0.909
gat_top-final11,power_mw,584.032
gat_top-final11,setup_slack_ns,0.01815
gat_top-final11,synth_cells,24841
gat_top-final11,timed_endpoints,32616
gat_top-final11,wire_length_um,772112
gat_top-final13,bench_batch_edges_per_kcycle,3257
gat_top-final13,bench_clear_write_wait_hcycles,92
gat_top-final13,bench_cycles,23829
gat_top-final13,bench_dealer_batch_edges_per_kcycle,2400
gat_top-final13,bench_dealer_edges_per_kcycle,3575
gat_top-final13,bench_dealer_turnaround_cycles,823
gat_top-final13,bench_degree64_batch_edges_per_kcycle,2436
gat_top-final13,bench_degree64_edges_per_kcycle,3614
gat_top-final13,bench_degree64_turnaround_cycles,823
gat_top-final13,bench_edges_per_kcycle,3656
gat_top-final13,bench_mixed_batch_edges_per_kcycle,2389
gat_top-final13,bench_mixed_edges_per_kcycle,3552
gat_top-final13,bench_mixed_turnaround_cycles,823
gat_top-final13,bench_turnaround_cycles,823
gat_top-final13,cell_area_um2,5204.72
gat_top-final13,core_area_um2,132096
gat_top-final13,die_area_um2,132096
gat_top-final13,excepted_endpoints,852
gat_top-final13,exceptions,14
gat_top-final13,hold_slack_ns,0.011174
gat_top-final13,max_delays_ns,0.909
gat_top-final13,period_ns,0.909
gat_top-final13,power_mw,584.8
gat_top-final13,setup_slack_ns,0.020763
gat_top-final13,synth_cells,25134
gat_top-final13,timed_endpoints,32640
gat_top-final13,wire_length_um,777493
