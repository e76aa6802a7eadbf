name,figure,value
pme_lane,bench_cycles,49654
pme_lane,bench_idle_end_ns,23138.4
pme_lane,bench_idle_start_ns,2638.8
pme_lane,bench_pass_mpixel_per_s,486.04
pme_lane,bench_pass_total_mpixel_per_s,484.75
pme_lane,bench_tile_end_ns,58987.6
pme_lane,bench_tile_start_ns,594.8
pme_lane,cell_area_um2,2272.64
pme_lane,core_area_um2,15285
pme_lane,die_area_um2,15836.9
pme_lane,excepted_endpoints,0
pme_lane,exceptions,1
pme_lane,hold_slack_ns,0.009505
pme_lane,period_ns,1.176
pme_lane,power_mw,45.9124
pme_lane,setup_slack_ns,0.029589
pme_lane,synth_cells,15324
pme_lane,timed_endpoints,9362
pme_lane,wire_length_um,144293
pme_top,bench_cycles,49654
pme_top,bench_idle_end_ns,23138.4
pme_top,bench_idle_start_ns,2638.8
pme_top,bench_pass_mpixel_per_s,486.04
pme_top,bench_pass_total_mpixel_per_s,484.75
pme_top,bench_tile_end_ns,58987.6
pme_top,bench_tile_start_ns,594.8
pme_top,cell_area_um2,2761.16
pme_top,core_area_um2,85817.2
pme_top,die_area_um2,87164.6
pme_top,excepted_endpoints,436
pme_top,exceptions,8
pme_top,hold_slack_ns,0.009719
pme_top,max_delays_ns,6.176
pme_top,period_ns,1.176
pme_top,power_mw,214.596
pme_top,setup_slack_ns,0.052814
pme_top,synth_cells,13838
pme_top,timed_endpoints,20051
pme_top,wire_length_um,275675
