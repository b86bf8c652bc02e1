name,figure,value
gwd,bench_credit_single_core_batches,12
gwd,bench_cycles,5458
gwd,bench_return_to_tiler_cycles,8
gwd,bench_rotate_least_share,12
gwd,bench_rotate_most_share,12
gwd,bench_tiler_prims_per_cycle,0.935
gwd,cell_area_um2,15661.9
gwd,core_area_um2,53875.4
gwd,die_area_um2,56438.6
gwd,excepted_endpoints,4
gwd,exceptions,4
gwd,hold_slack_ns,0.01524
gwd,max_delays_ns,0.476
gwd,period_ns,0.952
gwd,power_mw,152.673
gwd,setup_slack_ns,0.021788
gwd,synth_cells,73468
gwd,timed_endpoints,91882
gwd,wire_length_um,1.17468e+06
gwd_credit,bench_credit_single_core_batches,12
gwd_credit,bench_cycles,5478
gwd_credit,bench_return_to_tiler_cycles,8
gwd_credit,bench_rotate_least_share,12
gwd_credit,bench_rotate_most_share,12
gwd_credit,bench_tiler_prims_per_cycle,0.93
gwd_credit,cell_area_um2,15563.9
gwd_credit,core_area_um2,53875.4
gwd_credit,die_area_um2,56438.6
gwd_credit,excepted_endpoints,4
gwd_credit,exceptions,4
gwd_credit,hold_slack_ns,0.01555
gwd_credit,max_delays_ns,0.476
gwd_credit,period_ns,0.952
gwd_credit,power_mw,152.165
gwd_credit,setup_slack_ns,0.021774
gwd_credit,synth_cells,72105
gwd_credit,timed_endpoints,91882
gwd_credit,wire_length_um,1.21111e+06
gwd_fast,bench_credit_single_core_batches,12
gwd_fast,bench_cycles,5458
gwd_fast,bench_return_to_tiler_cycles,8
gwd_fast,bench_rotate_least_share,12
gwd_fast,bench_rotate_most_share,12
gwd_fast,bench_tiler_prims_per_cycle,0.935
gwd_fast,cell_area_um2,15875.6
gwd_fast,core_area_um2,53875.4
gwd_fast,die_area_um2,56438.6
gwd_fast,excepted_endpoints,4
gwd_fast,exceptions,4
gwd_fast,hold_slack_ns,0.014295
gwd_fast,max_delays_ns,0.435
gwd_fast,period_ns,0.869
gwd_fast,power_mw,168.486
gwd_fast,setup_slack_ns,0.01895
gwd_fast,synth_cells,73773
gwd_fast,timed_endpoints,91882
gwd_fast,wire_length_um,1.21389e+06
gwd_rotate,bench_cycles,5479
gwd_rotate,bench_return_to_tiler_cycles,8
gwd_rotate,bench_rotate_least_share,12
gwd_rotate,bench_rotate_most_share,12
gwd_rotate,bench_tiler_prims_per_cycle,0.927
gwd_rotate,cell_area_um2,15513
gwd_rotate,core_area_um2,53875.4
gwd_rotate,die_area_um2,56438.6
gwd_rotate,excepted_endpoints,4
gwd_rotate,exceptions,4
gwd_rotate,hold_slack_ns,0.0115
gwd_rotate,max_delays_ns,0.476
gwd_rotate,period_ns,0.952
gwd_rotate,power_mw,152.107
gwd_rotate,setup_slack_ns,0.023189
gwd_rotate,synth_cells,72466
gwd_rotate,timed_endpoints,91826
gwd_rotate,wire_length_um,1.20034e+06
