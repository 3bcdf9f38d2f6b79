name,figure,value
skiathos_ssa,bench_cycles,17062
skiathos_ssa,bench_updated_words_per_lane_cycle,0.923
skiathos_ssa,bench_updated_words_per_lane_cycle_w01,0.646
skiathos_ssa,bench_updated_words_per_lane_cycle_w02,0.673
skiathos_ssa,bench_updated_words_per_lane_cycle_w04,0.76
skiathos_ssa,bench_updated_words_per_lane_cycle_w08,0.91
skiathos_ssa,bench_updated_words_per_lane_cycle_w16,0.965
skiathos_ssa,cell_area_um2,8942.4
skiathos_ssa,core_area_um2,24045.8
skiathos_ssa,die_area_um2,24734.4
skiathos_ssa,excepted_endpoints,4082
skiathos_ssa,exceptions,29
skiathos_ssa,hold_slack_ns,0.008434
skiathos_ssa,max_delays_ns,10.8889
skiathos_ssa,period_ns,0.888889
skiathos_ssa,power_mw,93.6976
skiathos_ssa,setup_slack_ns,0.025113
skiathos_ssa,synth_cells,52518
skiathos_ssa,timed_endpoints,51831
skiathos_ssa,wire_length_um,349603
skiathos_ssa_eco1,bench_cycles,17062
skiathos_ssa_eco1,bench_updated_words_per_lane_cycle,0.923
skiathos_ssa_eco1,bench_updated_words_per_lane_cycle_w01,0.646
skiathos_ssa_eco1,bench_updated_words_per_lane_cycle_w02,0.673
skiathos_ssa_eco1,bench_updated_words_per_lane_cycle_w04,0.76
skiathos_ssa_eco1,bench_updated_words_per_lane_cycle_w08,0.91
skiathos_ssa_eco1,bench_updated_words_per_lane_cycle_w16,0.965
skiathos_ssa_eco1,cell_area_um2,8958.32
skiathos_ssa_eco1,core_area_um2,24045.8
skiathos_ssa_eco1,die_area_um2,24734.4
skiathos_ssa_eco1,eco_cells_changed,96
skiathos_ssa_eco1,excepted_endpoints,4082
skiathos_ssa_eco1,exceptions,29
skiathos_ssa_eco1,hold_slack_ns,0.007475
skiathos_ssa_eco1,max_delays_ns,10.8889
skiathos_ssa_eco1,period_ns,0.888889
skiathos_ssa_eco1,power_mw,65.0639
skiathos_ssa_eco1,setup_slack_ns,0.02515
skiathos_ssa_eco1,synth_cells,52534
skiathos_ssa_eco1,timed_endpoints,51863
skiathos_ssa_eco1,wire_length_um,350528
