name,figure,value
lal_lane,bench_beats_per_kcycle,590.6
lal_lane,cell_area_um2,152578
lal_lane,core_area_um2,766403
lal_lane,die_area_um2,766403
lal_lane,excepted_endpoints,1989
lal_lane,exceptions,14
lal_lane,hold_slack_ns,0.09411
lal_lane,max_delays_ns,7.5
lal_lane,period_ns,7.518
lal_lane,power_mw,16.5697
lal_lane,setup_slack_ns,0.985557
lal_lane,synth_cells,6301
lal_lane,timed_endpoints,8197
lal_lane,wire_length_um,505067
lal_top,bench_beats_per_kcycle,590.6
lal_top,cell_area_um2,516957
lal_top,core_area_um2,4.13738e+06
lal_top,die_area_um2,4.13738e+06
lal_top,excepted_endpoints,290
lal_top,exceptions,17
lal_top,hold_slack_ns,0.094088
lal_top,max_delays_ns,7.5
lal_top,period_ns,7.518
lal_top,power_mw,103.594
lal_top,setup_slack_ns,0.741823
lal_top,synth_cells,20308
lal_top,timed_endpoints,24164
lal_top,wire_length_um,1.9941e+06
