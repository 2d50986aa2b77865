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
