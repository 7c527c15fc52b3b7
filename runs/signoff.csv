name,figure,value
whittling_chn,bench_samples_per_kcycle,1000
whittling_chn,cell_area_um2,9700.38
whittling_chn,core_area_um2,24961
whittling_chn,die_area_um2,26350.1
whittling_chn,excepted_endpoints,7830
whittling_chn,exceptions,46
whittling_chn,hold_slack_ns,0.010014
whittling_chn,max_delays_ns,15.889
whittling_chn,period_ns,0.889
whittling_chn,power_mw,90.2947
whittling_chn,setup_slack_ns,0.017267
whittling_chn,synth_cells,56378
whittling_chn,timed_endpoints,88194
whittling_chn,wire_length_um,360909
whittling_chn_eco1,bench_samples_per_kcycle,1000
whittling_chn_eco1,cell_area_um2,10240.9
whittling_chn_eco1,core_area_um2,24961
whittling_chn_eco1,die_area_um2,26350.1
whittling_chn_eco1,excepted_endpoints,7842
whittling_chn_eco1,exceptions,46
whittling_chn_eco1,hold_slack_ns,0.006426
whittling_chn_eco1,max_delays_ns,15.889
whittling_chn_eco1,period_ns,0.889
whittling_chn_eco1,power_mw,98.4974
whittling_chn_eco1,setup_slack_ns,0.00736
whittling_chn_eco1,synth_cells,56991
whittling_chn_eco1,timed_endpoints,88230
whittling_chn_eco1,wire_length_um,370905
