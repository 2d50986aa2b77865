name,figure,value
prc_lane,bench_dsp_cycles_per_sample,4
prc_lane,cell_area_um2,370627
prc_lane,core_area_um2,983688
prc_lane,die_area_um2,1.00895e+06
prc_lane,excepted_endpoints,6
prc_lane,exceptions,6
prc_lane,hold_slack_ns,0.092653
prc_lane,max_delays_ns,5.882
prc_lane,period_ns,5.882
prc_lane,power_mw,28.6192
prc_lane,setup_slack_ns,0.550029
prc_lane,synth_cells,19412
prc_lane,timed_endpoints,14197
prc_lane,wire_length_um,933188
prc_lane_200,bench_dsp_cycles_per_sample,4
prc_lane_200,cell_area_um2,371134
prc_lane_200,core_area_um2,1.00169e+06
prc_lane_200,die_area_um2,1.02719e+06
prc_lane_200,excepted_endpoints,6
prc_lane_200,exceptions,6
prc_lane_200,hold_slack_ns,0.111697
prc_lane_200,max_delays_ns,5
prc_lane_200,period_ns,5
prc_lane_200,power_mw,32.4571
prc_lane_200,setup_slack_ns,0.074404
prc_lane_200,synth_cells,19451
prc_lane_200,timed_endpoints,14197
prc_lane_200,wire_length_um,919911
prc_top,bench_dsp_cycles_per_sample,4
prc_top,cell_area_um2,330849
prc_top,core_area_um2,2.8746e+06
prc_top,die_area_um2,7.29304e+06
prc_top,excepted_endpoints,3004
prc_top,exceptions,15
prc_top,hold_slack_ns,0.093901
prc_top,max_delays_ns,24.81
prc_top,period_ns,5.882
prc_top,power_mw,130.296
prc_top,setup_slack_ns,0.052454
prc_top,synth_cells,12980
prc_top,timed_endpoints,13000
prc_top,wire_length_um,2.39484e+06
prc_top_200,bench_dsp_cycles_per_sample,4
prc_top_200,cell_area_um2,341040
prc_top_200,core_area_um2,2.92486e+06
prc_top_200,die_area_um2,7.41961e+06
prc_top_200,excepted_endpoints,3004
prc_top_200,exceptions,15
prc_top_200,hold_slack_ns,0.09412
prc_top_200,max_delays_ns,21.1
prc_top_200,period_ns,5
prc_top_200,power_mw,148.92
prc_top_200,setup_slack_ns,0.160636
prc_top_200,synth_cells,13139
prc_top_200,timed_endpoints,13000
prc_top_200,wire_length_um,2.38993e+06
