name,figure,value
pjc_lane,bench_idle_end_ns,820.5
pjc_lane,bench_idle_start_ns,553.8
pjc_lane,bench_sustained_end_ns,1840.9
pjc_lane,bench_sustained_start_ns,70.2
pjc_lane,cell_area_um2,3516.23
pjc_lane,core_area_um2,5725.62
pjc_lane,die_area_um2,6046.62
pjc_lane,excepted_endpoints,409
pjc_lane,exceptions,21
pjc_lane,hold_slack_ns,0.008428
pjc_lane,max_delays_ns,0.7
pjc_lane,period_ns,0.8889
pjc_lane,power_mw,17.5686
pjc_lane,setup_slack_ns,0.047248
pjc_lane,synth_cells,18328
pjc_lane,timed_endpoints,20555
pjc_lane,wire_length_um,90587.7
pjc_top,bench_cycles,1098
pjc_top,bench_idle_end_ns,985.6
pjc_top,bench_idle_start_ns,121.3
pjc_top,bench_samples_per_cycle,64
pjc_top,bench_sustained_end_ns,976.6
pjc_top,bench_sustained_start_ns,448.5
pjc_top,cell_area_um2,2911.42
pjc_top,core_area_um2,66125.1
pjc_top,die_area_um2,67419.4
pjc_top,excepted_endpoints,80
pjc_top,exceptions,16
pjc_top,hold_slack_ns,0.018022
pjc_top,max_delays_ns,13.2667
pjc_top,period_ns,0.8889
pjc_top,power_mw,222.082
pjc_top,setup_slack_ns,0.039263
pjc_top,synth_cells,12741
pjc_top,timed_endpoints,15835
pjc_top,wire_length_um,269762
pjc_top_eco,bench_cycles,1098
pjc_top_eco,bench_idle_end_ns,985.6
pjc_top_eco,bench_idle_start_ns,121.3
pjc_top_eco,bench_samples_per_cycle,64
pjc_top_eco,bench_sustained_end_ns,976.6
pjc_top_eco,bench_sustained_start_ns,448.5
pjc_top_eco,cell_area_um2,2724.17
pjc_top_eco,core_area_um2,66125.1
pjc_top_eco,die_area_um2,67419.4
pjc_top_eco,excepted_endpoints,80
pjc_top_eco,exceptions,16
pjc_top_eco,hold_slack_ns,0.012018
pjc_top_eco,max_delays_ns,13.2667
pjc_top_eco,period_ns,0.8889
pjc_top_eco,power_mw,219.806
pjc_top_eco,setup_slack_ns,0.037933
pjc_top_eco,synth_cells,12817
pjc_top_eco,timed_endpoints,15835
pjc_top_eco,wire_length_um,250832
