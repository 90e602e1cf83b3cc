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
rsm_eco1,bench_iteration_cycles,17648
rsm_eco1,bench_lanes,1
rsm_eco1,bench_peak_from_ns,50920
rsm_eco1,bench_peak_to_ns,59638
rsm_eco1,bench_start_cycles,70600
rsm_eco1,cell_area_um2,1.78924e+06
rsm_eco1,core_area_um2,5.16161e+06
rsm_eco1,die_area_um2,5.26174e+06
rsm_eco1,excepted_endpoints,3042
rsm_eco1,exceptions,14
rsm_eco1,frame_ms,9.6129
rsm_eco1,hold_slack_ns,0.038657
rsm_eco1,iteration_budget_ratio,0.997062
rsm_eco1,max_delays_ns,8.51
rsm_eco1,multicycles,3
rsm_eco1,period_ns,8.51
rsm_eco1,power_mw,109.476
rsm_eco1,setup_slack_ns,0.310806
rsm_eco1,synth_cells,87436
rsm_eco1,timed_endpoints,79990
rsm_eco1,wire_length_um,6.3008e+06
rsm_eco2,bench_iteration_cycles,17648
rsm_eco2,bench_lanes,1
rsm_eco2,bench_peak_from_ns,50920
rsm_eco2,bench_peak_to_ns,59638
rsm_eco2,bench_start_cycles,70600
rsm_eco2,cell_area_um2,1.78821e+06
rsm_eco2,core_area_um2,5.16161e+06
rsm_eco2,die_area_um2,5.26174e+06
rsm_eco2,excepted_endpoints,571
rsm_eco2,exceptions,15
rsm_eco2,frame_ms,9.6129
rsm_eco2,hold_slack_ns,0.019724
rsm_eco2,iteration_budget_ratio,0.997062
rsm_eco2,max_delays_ns,27.02
rsm_eco2,multicycles,3
rsm_eco2,period_ns,8.51
rsm_eco2,power_mw,109.433
rsm_eco2,setup_slack_ns,0.217167
rsm_eco2,synth_cells,87261
rsm_eco2,timed_endpoints,79977
rsm_eco2,wire_length_um,6.30731e+06
rsm_eco3,bench_iteration_cycles,17648
rsm_eco3,bench_lanes,1
rsm_eco3,bench_peak_from_ns,50920
rsm_eco3,bench_peak_to_ns,59638
rsm_eco3,bench_start_cycles,70600
rsm_eco3,cell_area_um2,1.81079e+06
rsm_eco3,core_area_um2,5.16161e+06
rsm_eco3,die_area_um2,5.26174e+06
rsm_eco3,excepted_endpoints,571
rsm_eco3,exceptions,15
rsm_eco3,frame_ms,9.6129
rsm_eco3,hold_slack_ns,0.025755
rsm_eco3,iteration_budget_ratio,0.997062
rsm_eco3,max_delays_ns,27.02
rsm_eco3,multicycles,3
rsm_eco3,period_ns,8.51
rsm_eco3,power_mw,109.515
rsm_eco3,setup_slack_ns,0.262625
rsm_eco3,synth_cells,87261
rsm_eco3,timed_endpoints,79977
rsm_eco3,wire_length_um,6.35583e+06
