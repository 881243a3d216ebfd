name,figure,value
xf_core,bench_lag_products_per_cycle,640
xf_core,cell_area_um2,2771.64
xf_core,core_area_um2,8386.88
xf_core,die_area_um2,98996.6
xf_core,excepted_endpoints,0
xf_core,exceptions,2
xf_core,hold_slack_ns,0.005848
xf_core,period_ns,0.941
xf_core,power_mw,112.244
xf_core,setup_slack_ns,0.062668
xf_core,synth_cells,11745
xf_core,timed_endpoints,23002
xf_core,wire_length_um,177128
xf_core_eco,cell_area_um2,2783.61
xf_core_eco,core_area_um2,8386.88
xf_core_eco,die_area_um2,98996.6
xf_core_eco,excepted_endpoints,0
xf_core_eco,exceptions,2
xf_core_eco,hold_slack_ns,0.005669
xf_core_eco,period_ns,0.941
xf_core_eco,setup_slack_ns,0.062668
xf_core_eco,synth_cells,11830
xf_core_eco,timed_endpoints,23106
xf_core_eco,wire_length_um,178354
xf_station,bench_lag_products_per_cycle,640
xf_station,cell_area_um2,4345.32
xf_station,core_area_um2,10279.2
xf_station,die_area_um2,10279.2
xf_station,excepted_endpoints,0
xf_station,exceptions,2
xf_station,hold_slack_ns,0.003195
xf_station,period_ns,0.941
xf_station,power_mw,13.6095
xf_station,setup_slack_ns,0.028222
xf_station,synth_cells,24542
xf_station,timed_endpoints,24862
xf_station,wire_length_um,128523
