name,figure,value
gwd,bench_cycles,5462
gwd,bench_return_to_tiler_cycles,8
gwd,bench_tiler_prims_per_cycle,0.931
gwd,cell_area_um2,15386.5
gwd,core_area_um2,53875.4
gwd,die_area_um2,56438.6
gwd,excepted_endpoints,4
gwd,exceptions,4
gwd,hold_slack_ns,0.015615
gwd,max_delays_ns,0.476
gwd,period_ns,0.952
gwd,power_mw,152.025
gwd,setup_slack_ns,0.022644
gwd,synth_cells,71649
gwd,timed_endpoints,91770
gwd,wire_length_um,1.18033e+06
