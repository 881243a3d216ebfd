name,figure,value
xf_station,bench_lag_products_per_cycle,640
xf_station,cell_area_um2,4529.03
xf_station,core_area_um2,10279.2
xf_station,die_area_um2,10279.2
xf_station,excepted_endpoints,0
xf_station,exceptions,2
xf_station,hold_slack_ns,0.007962
xf_station,period_ns,0.941
xf_station,power_mw,19.4815
xf_station,setup_slack_ns,0.029475
xf_station,synth_cells,24935
xf_station,timed_endpoints,24848
xf_station,wire_length_um,118659
