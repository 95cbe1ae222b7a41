name,figure,value
tile,bench_step_cycles,2137
tile,cell_area_um2,7524.21
tile,core_area_um2,12113.1
tile,die_area_um2,12191.2
tile,excepted_endpoints,1160
tile,exceptions,3
tile,hold_slack_ns,0.008603
tile,max_delays_ns,0.889
tile,period_ns,0.889
tile,power_mw,2.4079
tile,setup_slack_ns,0.000872
tile,synth_cells,56422
tile,timed_endpoints,13526
tile,wire_length_um,254862
