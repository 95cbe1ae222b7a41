name,figure,value
cluster,bench_step_cycles,2137
cluster,cell_area_um2,5875.35
cluster,core_area_um2,190953
cluster,die_area_um2,192233
cluster,excepted_endpoints,16168
cluster,exceptions,9
cluster,hold_slack_ns,0.003186
cluster,max_delays_ns,22.178
cluster,period_ns,0.889
cluster,power_mw,87.2865
cluster,setup_slack_ns,0.017735
cluster,synth_cells,30511
cluster,timed_endpoints,42541
cluster,wire_length_um,456475
cluster_eco,bench_step_cycles,2137
cluster_eco,cell_area_um2,6108
cluster_eco,core_area_um2,190953
cluster_eco,die_area_um2,192233
cluster_eco,excepted_endpoints,2836
cluster_eco,exceptions,7
cluster_eco,hold_slack_ns,0.00453
cluster_eco,max_delays_ns,10.889
cluster_eco,period_ns,0.889
cluster_eco,power_mw,88.338
cluster_eco,setup_slack_ns,0.004454
cluster_eco,synth_cells,30814
cluster_eco,timed_endpoints,35990
cluster_eco,wire_length_um,477235
tile,bench_step_cycles,2137
tile,cell_area_um2,7524.21
tile,core_area_um2,12113.1
tile,die_area_um2,12191.2
tile,excepted_endpoints,1160
tile,exceptions,3
tile,hold_slack_ns,0.000696
tile,max_delays_ns,0.889
tile,period_ns,0.889
tile,power_mw,2.40795
tile,setup_slack_ns,0.000872
tile,synth_cells,56422
tile,timed_endpoints,16755
tile,wire_length_um,254862
