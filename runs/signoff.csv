name,figure,value
rsm,bench_iteration_cycles,17648
rsm,bench_lanes,1
rsm,bench_peak_from_ns,50920
rsm,bench_peak_to_ns,59638
rsm,bench_start_cycles,70600
rsm,cell_area_um2,1.78061e+06
rsm,core_area_um2,5.16161e+06
rsm,die_area_um2,5.26174e+06
rsm,excepted_endpoints,2952
rsm,exceptions,12
rsm,frame_ms,9.6129
rsm,hold_slack_ns,0.034825
rsm,iteration_budget_ratio,0.997062
rsm,max_delays_ns,8.51
rsm,period_ns,8.51
rsm,power_mw,109.318
rsm,setup_slack_ns,0.256597
rsm,synth_cells,86827
rsm,timed_endpoints,79990
rsm,wire_length_um,6.1538e+06
