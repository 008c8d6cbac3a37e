name,figure,value
dse_lane,bench_bytes_per_cycle,7.905
dse_lane,bench_traffic_from_ns,29173.1
dse_lane,bench_traffic_to_ns,43159.4
dse_lane,cell_area_um2,5574.25
dse_lane,core_area_um2,35862
dse_lane,die_area_um2,36722.6
dse_lane,excepted_endpoints,0
dse_lane,exceptions,2
dse_lane,hold_slack_ns,0.008079
dse_lane,period_ns,1.25
dse_lane,power_mw,46.4227
dse_lane,setup_slack_ns,0.002699
dse_lane,synth_cells,34460
dse_lane,timed_endpoints,25876
dse_lane,wire_length_um,409906
dse_lane_eco,bench_bytes_per_cycle,7.905
dse_lane_eco,bench_traffic_from_ns,29173.1
dse_lane_eco,bench_traffic_to_ns,43159.4
dse_lane_eco,cell_area_um2,5657.93
dse_lane_eco,core_area_um2,35862
dse_lane_eco,die_area_um2,36722.6
dse_lane_eco,excepted_endpoints,0
dse_lane_eco,exceptions,2
dse_lane_eco,hold_slack_ns,0.008112
dse_lane_eco,period_ns,1.25
dse_lane_eco,setup_slack_ns,0.011733
dse_lane_eco,synth_cells,34635
dse_lane_eco,timed_endpoints,26052
dse_lane_eco,wire_length_um,416756
dse_scan,bench_bytes_per_cycle,7.905
dse_scan,bench_traffic_from_ns,29173.1
dse_scan,bench_traffic_to_ns,43159.4
dse_scan,cell_area_um2,955.296
dse_scan,core_area_um2,24605.6
dse_scan,die_area_um2,25453.7
dse_scan,excepted_endpoints,0
dse_scan,exceptions,2
dse_scan,hold_slack_ns,0.005763
dse_scan,period_ns,1.25
dse_scan,power_mw,61.9029
dse_scan,setup_slack_ns,0.073983
dse_scan,synth_cells,4385
dse_scan,timed_endpoints,8492
dse_scan,wire_length_um,118900
dse_top,bench_bytes_per_cycle,7.905
dse_top,bench_traffic_from_ns,29173.1
dse_top,bench_traffic_to_ns,43159.4
dse_top,cell_area_um2,3249.27
dse_top,core_area_um2,206155
dse_top,die_area_um2,208322
dse_top,excepted_endpoints,532
dse_top,exceptions,16
dse_top,hold_slack_ns,0.001367
dse_top,max_delays_ns,8.75
dse_top,period_ns,1.25
dse_top,power_mw,252.034
dse_top,setup_slack_ns,0.004667
dse_top,synth_cells,12441
dse_top,timed_endpoints,21772
dse_top,wire_length_um,324119
dse_top_eco,bench_bytes_per_cycle,7.905
dse_top_eco,bench_traffic_from_ns,29173.1
dse_top_eco,bench_traffic_to_ns,43159.4
dse_top_eco,cell_area_um2,3249.27
dse_top_eco,core_area_um2,206155
dse_top_eco,die_area_um2,208322
dse_top_eco,excepted_endpoints,532
dse_top_eco,exceptions,16
dse_top_eco,hold_slack_ns,0.001367
dse_top_eco,max_delays_ns,8.75
dse_top_eco,period_ns,1.25
dse_top_eco,power_mw,252.347
dse_top_eco,setup_slack_ns,0.004667
dse_top_eco,synth_cells,12441
dse_top_eco,timed_endpoints,21796
dse_top_eco,wire_length_um,324119
