name,figure,value
prc_lane,bench_dsp_cycles_per_sample,4
prc_lane,cell_area_um2,364255
prc_lane,core_area_um2,983688
prc_lane,die_area_um2,1.00895e+06
prc_lane,excepted_endpoints,6
prc_lane,exceptions,6
prc_lane,hold_slack_ns,0.113526
prc_lane,max_delays_ns,5.882
prc_lane,period_ns,5.882
prc_lane,power_mw,34.601
prc_lane,setup_slack_ns,0.418924
prc_lane,synth_cells,19941
prc_lane,timed_endpoints,12585
prc_lane,wire_length_um,897283
prc_top,bench_dsp_cycles_per_sample,4
prc_top,cell_area_um2,331709
prc_top,core_area_um2,2.8746e+06
prc_top,die_area_um2,7.29304e+06
prc_top,excepted_endpoints,2970
prc_top,exceptions,15
prc_top,hold_slack_ns,0.092965
prc_top,max_delays_ns,24.81
prc_top,period_ns,5.882
prc_top,power_mw,154.133
prc_top,setup_slack_ns,0.181379
prc_top,synth_cells,12831
prc_top,timed_endpoints,12922
prc_top,wire_length_um,2.39192e+06
prc_top_eco,bench_dsp_cycles_per_sample,4
prc_top_eco,cell_area_um2,335027
prc_top_eco,core_area_um2,2.8746e+06
prc_top_eco,die_area_um2,7.29304e+06
prc_top_eco,excepted_endpoints,3004
prc_top_eco,exceptions,15
prc_top_eco,hold_slack_ns,0.092965
prc_top_eco,max_delays_ns,24.81
prc_top_eco,period_ns,5.882
prc_top_eco,power_mw,154.233
prc_top_eco,setup_slack_ns,0.181827
prc_top_eco,synth_cells,13209
prc_top_eco,timed_endpoints,13000
prc_top_eco,wire_length_um,2.4339e+06
