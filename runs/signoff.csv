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
balcarce_cf_eco,cell_area_um2,1.92257e+06
balcarce_cf_eco,core_area_um2,6.03357e+06
balcarce_cf_eco,die_area_um2,6.24929e+06
balcarce_cf_eco,die_aspect,1.29122
balcarce_cf_eco,eco_cells,80
balcarce_cf_eco,excepted_endpoints,1204
balcarce_cf_eco,exceptions,14
balcarce_cf_eco,hold_slack_ns,0.071724
balcarce_cf_eco,max_delays_ns,7.1
balcarce_cf_eco,period_ns,7.1429
balcarce_cf_eco,power_mw,80.7528
balcarce_cf_eco,setup_slack_ns,0.031446
balcarce_cf_eco,synth_cells,112465
balcarce_cf_eco,timed_endpoints,49176
balcarce_cf_eco,wire_length_um,7.25998e+06
balcarce_cf_metal,bench_lane_cycles_per_pixel,16
balcarce_cf_metal,cell_area_um2,1.92133e+06
balcarce_cf_metal,core_area_um2,6.03357e+06
balcarce_cf_metal,die_area_um2,6.24929e+06
balcarce_cf_metal,die_aspect,1.29122
balcarce_cf_metal,excepted_endpoints,1200
balcarce_cf_metal,exceptions,14
balcarce_cf_metal,hold_slack_ns,0.070548
balcarce_cf_metal,max_delays_ns,7.1
balcarce_cf_metal,period_ns,7.1429
balcarce_cf_metal,power_mw,80.7182
balcarce_cf_metal,setup_slack_ns,0.031629
balcarce_cf_metal,synth_cells,113306
balcarce_cf_metal,timed_endpoints,49140
balcarce_cf_metal,wire_length_um,7.25347e+06
