name,figure,value
lal_lane,bench_beats_per_kcycle,590.6
lal_lane,cell_area_um2,147053
lal_lane,core_area_um2,766403
lal_lane,die_area_um2,766403
lal_lane,excepted_endpoints,1985
lal_lane,exceptions,14
lal_lane,hold_slack_ns,0.059799
lal_lane,max_delays_ns,7.5
lal_lane,period_ns,7.518
lal_lane,power_mw,23.4282
lal_lane,setup_slack_ns,1.18622
lal_lane,synth_cells,6549
lal_lane,timed_endpoints,8143
lal_lane,wire_length_um,483814
lal_top,bench_beats_per_kcycle,590.6
lal_top,cell_area_um2,481355
lal_top,core_area_um2,4.13738e+06
lal_top,die_area_um2,4.13738e+06
lal_top,excepted_endpoints,276
lal_top,exceptions,17
lal_top,hold_slack_ns,0.092271
lal_top,max_delays_ns,7.5
lal_top,period_ns,7.518
lal_top,power_mw,137.596
lal_top,setup_slack_ns,0.917646
lal_top,synth_cells,22595
lal_top,timed_endpoints,23749
lal_top,wire_length_um,2.01654e+06
lal_top-eco1,bench_beats_per_kcycle,590.6
lal_top-eco1,cell_area_um2,481787
lal_top-eco1,core_area_um2,4.13738e+06
lal_top-eco1,die_area_um2,4.13738e+06
lal_top-eco1,excepted_endpoints,276
lal_top-eco1,exceptions,17
lal_top-eco1,hold_slack_ns,0.092269
lal_top-eco1,max_delays_ns,7.5
lal_top-eco1,period_ns,7.518
lal_top-eco1,power_mw,137.597
lal_top-eco1,setup_slack_ns,0.917647
lal_top-eco1,synth_cells,22183
lal_top-eco1,timed_endpoints,23749
lal_top-eco1,wire_length_um,2.01887e+06
