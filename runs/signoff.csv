name,figure,value
xf_core,bench_lag_products_per_cycle,640
xf_core,cell_area_um2,2790.01
xf_core,core_area_um2,8386.88
xf_core,die_area_um2,98996.6
xf_core,excepted_endpoints,0
xf_core,exceptions,2
xf_core,hold_slack_ns,0.005957
xf_core,period_ns,0.941
xf_core,power_mw,157.642
xf_core,setup_slack_ns,0.07628
xf_core,synth_cells,11754
xf_core,timed_endpoints,23002
xf_core,wire_length_um,175454
xf_station,bench_lag_products_per_cycle,640
xf_station,cell_area_um2,4374.22
xf_station,core_area_um2,10279.2
xf_station,die_area_um2,10279.2
xf_station,excepted_endpoints,0
xf_station,exceptions,2
xf_station,hold_slack_ns,0.004277
xf_station,period_ns,0.941
xf_station,power_mw,19.2772
xf_station,setup_slack_ns,0.021132
xf_station,synth_cells,24935
xf_station,timed_endpoints,24848
xf_station,wire_length_um,124126
