name,figure,value
prc_lane,bench_dsp_cycles_per_sample,4
prc_lane,cell_area_um2,363564
prc_lane,core_area_um2,983688
prc_lane,die_area_um2,1.00895e+06
prc_lane,excepted_endpoints,6
prc_lane,exceptions,6
prc_lane,hold_slack_ns,0.086483
prc_lane,max_delays_ns,5.882
prc_lane,period_ns,5.882
prc_lane,power_mw,27.9652
prc_lane,setup_slack_ns,0.400869
prc_lane,synth_cells,19412
prc_lane,timed_endpoints,14261
prc_lane,wire_length_um,926721
prc_lane_200,bench_dsp_cycles_per_sample,4
prc_lane_200,cell_area_um2,376132
prc_lane_200,core_area_um2,1.00169e+06
prc_lane_200,die_area_um2,1.02719e+06
prc_lane_200,excepted_endpoints,6
prc_lane_200,exceptions,6
prc_lane_200,hold_slack_ns,0.106082
prc_lane_200,max_delays_ns,5
prc_lane_200,period_ns,5
prc_lane_200,power_mw,32.8453
prc_lane_200,setup_slack_ns,0.010581
prc_lane_200,synth_cells,19451
prc_lane_200,timed_endpoints,14261
prc_lane_200,wire_length_um,934067
prc_top,bench_dsp_cycles_per_sample,4
prc_top,cell_area_um2,337440
prc_top,core_area_um2,2.8746e+06
prc_top,die_area_um2,7.29304e+06
prc_top,excepted_endpoints,3038
prc_top,exceptions,15
prc_top,hold_slack_ns,0.094406
prc_top,max_delays_ns,24.81
prc_top,period_ns,5.882
prc_top,power_mw,127.762
prc_top,setup_slack_ns,0.162002
prc_top,synth_cells,13008
prc_top,timed_endpoints,13066
prc_top,wire_length_um,2.33983e+06
prc_top_200,bench_dsp_cycles_per_sample,4
prc_top_200,cell_area_um2,341367
prc_top_200,core_area_um2,2.92486e+06
prc_top_200,die_area_um2,7.41961e+06
prc_top_200,excepted_endpoints,3038
prc_top_200,exceptions,15
prc_top_200,hold_slack_ns,0.083272
prc_top_200,max_delays_ns,21.1
prc_top_200,period_ns,5
prc_top_200,power_mw,151.157
prc_top_200,setup_slack_ns,0.16312
prc_top_200,synth_cells,13110
prc_top_200,timed_endpoints,13066
prc_top_200,wire_length_um,2.36745e+06
prc_top_eco,bench_dsp_cycles_per_sample,4
prc_top_eco,cell_area_um2,336778
prc_top_eco,core_area_um2,2.8746e+06
prc_top_eco,die_area_um2,7.29304e+06
prc_top_eco,excepted_endpoints,3036
prc_top_eco,exceptions,15
prc_top_eco,hold_slack_ns,0.094146
prc_top_eco,max_delays_ns,24.81
prc_top_eco,period_ns,5.882
prc_top_eco,power_mw,127.818
prc_top_eco,setup_slack_ns,0.128103
prc_top_eco,synth_cells,13033
prc_top_eco,timed_endpoints,13062
prc_top_eco,wire_length_um,2.37228e+06
