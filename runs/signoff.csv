name,figure,value
rsm,bench_iteration_cycles,17648
rsm,bench_lanes,1
rsm,bench_peak_from_ns,50920
rsm,bench_peak_to_ns,59638
rsm,bench_start_cycles,70600
rsm,cell_area_um2,1.75896e+06
rsm,core_area_um2,5.16253e+06
rsm,die_area_um2,5.26267e+06
rsm,excepted_endpoints,2976
rsm,exceptions,12
rsm,frame_ms,9.6129
rsm,hold_slack_ns,0.005788
rsm,iteration_budget_ratio,0.997062
rsm,max_delays_ns,8.51
rsm,period_ns,8.51
rsm,power_mw,97.5728
rsm,setup_slack_ns,0.044675
rsm,synth_cells,84393
rsm,timed_endpoints,78999
rsm,wire_length_um,6.1688e+06
