name,figure,value
lal_lane,bench_beats_per_kcycle,590.6
lal_lane,cell_area_um2,153603
lal_lane,core_area_um2,766403
lal_lane,die_area_um2,766403
lal_lane,excepted_endpoints,1988
lal_lane,exceptions,14
lal_lane,hold_slack_ns,0.033829
lal_lane,max_delays_ns,7.5
lal_lane,period_ns,7.518
lal_lane,power_mw,16.8078
lal_lane,setup_slack_ns,0.785901
lal_lane,synth_cells,6357
lal_lane,timed_endpoints,8191
lal_lane,wire_length_um,504989
lal_top,bench_beats_per_kcycle,590.6
lal_top,cell_area_um2,506882
lal_top,core_area_um2,4.13738e+06
lal_top,die_area_um2,4.13738e+06
lal_top,excepted_endpoints,276
lal_top,exceptions,17
lal_top,hold_slack_ns,0.097354
lal_top,max_delays_ns,7.5
lal_top,period_ns,7.518
lal_top,power_mw,105.475
lal_top,setup_slack_ns,0.859966
lal_top,synth_cells,19985
lal_top,timed_endpoints,23857
lal_top,wire_length_um,2.07583e+06
