name,figure,value
balcarce_cf,bench_lane_cycles_per_pixel,16
balcarce_cf,cell_area_um2,1.92133e+06
balcarce_cf,core_area_um2,6.03357e+06
balcarce_cf,die_area_um2,6.24929e+06
balcarce_cf,die_aspect,1.29122
balcarce_cf,excepted_endpoints,1200
balcarce_cf,exceptions,14
balcarce_cf,hold_slack_ns,0.070548
balcarce_cf,max_delays_ns,7.1
balcarce_cf,period_ns,7.1429
balcarce_cf,power_mw,80.7082
balcarce_cf,setup_slack_ns,0.031733
balcarce_cf,synth_cells,112322
balcarce_cf,timed_endpoints,49140
balcarce_cf,wire_length_um,7.24741e+06
balcarce_cf_eco,bench_lane_cycles_per_pixel,16
balcarce_cf_eco,cell_area_um2,1.91265e+06
balcarce_cf_eco,core_area_um2,6.03357e+06
balcarce_cf_eco,die_area_um2,6.24929e+06
balcarce_cf_eco,die_aspect,1.29122
balcarce_cf_eco,eco_cells,55
balcarce_cf_eco,excepted_endpoints,1204
balcarce_cf_eco,exceptions,14
balcarce_cf_eco,hold_slack_ns,0.055539
balcarce_cf_eco,max_delays_ns,7.8
balcarce_cf_eco,period_ns,7.8125
balcarce_cf_eco,power_mw,77.8181
balcarce_cf_eco,setup_slack_ns,0.116192
balcarce_cf_eco,synth_cells,112011
balcarce_cf_eco,timed_endpoints,49168
balcarce_cf_eco,wire_length_um,7.43012e+06
balcarce_cf_metal,bench_lane_cycles_per_pixel,16
balcarce_cf_metal,cell_area_um2,1.91162e+06
balcarce_cf_metal,core_area_um2,6.03357e+06
balcarce_cf_metal,die_area_um2,6.24929e+06
balcarce_cf_metal,die_aspect,1.29122
balcarce_cf_metal,excepted_endpoints,1200
balcarce_cf_metal,exceptions,14
balcarce_cf_metal,hold_slack_ns,0.055492
balcarce_cf_metal,max_delays_ns,7.8
balcarce_cf_metal,period_ns,7.8125
balcarce_cf_metal,power_mw,77.8137
balcarce_cf_metal,setup_slack_ns,0.116192
balcarce_cf_metal,synth_cells,111752
balcarce_cf_metal,timed_endpoints,49132
balcarce_cf_metal,wire_length_um,7.42621e+06
