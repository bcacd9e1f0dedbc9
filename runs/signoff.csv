name,figure,value
pjc_lane,cell_area_um2,3558.47
pjc_lane,core_area_um2,5725.62
pjc_lane,die_area_um2,6046.62
pjc_lane,excepted_endpoints,178
pjc_lane,exceptions,20
pjc_lane,hold_slack_ns,0.010036
pjc_lane,max_delays_ns,0.7
pjc_lane,period_ns,0.8889
pjc_lane,power_mw,18.0472
pjc_lane,setup_slack_ns,0.035465
pjc_lane,synth_cells,18343
pjc_lane,timed_endpoints,20734
pjc_lane,wire_length_um,90581.9
