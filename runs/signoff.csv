name,figure,value
konya_ddce,bench_frame_cycles,9375
konya_ddce,bench_latency_cycles,6377
konya_ddce,cell_area_um2,10199
konya_ddce,core_area_um2,42411.2
konya_ddce,die_area_um2,42898
konya_ddce,excepted_endpoints,1480
konya_ddce,exceptions,17
konya_ddce,hold_slack_ns,0.008001
konya_ddce,max_delays_ns,16.667
konya_ddce,period_ns,0.889
konya_ddce,power_mw,76.048
konya_ddce,setup_slack_ns,0.016623
konya_ddce,synth_cells,62913
konya_ddce,timed_endpoints,61073
konya_ddce,wire_length_um,397123
konya_ddce_eco,bench_frame_cycles,9375
konya_ddce_eco,bench_latency_cycles,6377
konya_ddce_eco,cell_area_um2,10199.6
konya_ddce_eco,core_area_um2,42411.2
konya_ddce_eco,die_area_um2,42898
konya_ddce_eco,excepted_endpoints,1480
konya_ddce_eco,exceptions,17
konya_ddce_eco,hold_slack_ns,0.007955
konya_ddce_eco,max_delays_ns,16.667
konya_ddce_eco,period_ns,0.889
konya_ddce_eco,power_mw,76.0479
konya_ddce_eco,setup_slack_ns,0.003863
konya_ddce_eco,synth_cells,61932
konya_ddce_eco,timed_endpoints,61073
konya_ddce_eco,wire_length_um,397223
