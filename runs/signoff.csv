name,figure,value
osorno_teq,bench_bist_cycles,3105
osorno_teq,bench_frame_cycles,1700
osorno_teq,bench_pass2_end_ns,8715
osorno_teq,bench_pass2_start_ns,7996
osorno_teq,cell_area_um2,3241.72
osorno_teq,core_area_um2,131566
osorno_teq,die_area_um2,133975
osorno_teq,excepted_endpoints,1696
osorno_teq,exceptions,15
osorno_teq,hold_slack_ns,0.009766
osorno_teq,max_delays_ns,0.889
osorno_teq,period_ns,0.889
osorno_teq,power_mw,201.046
osorno_teq,setup_slack_ns,0.004789
osorno_teq,synth_cells,15335
osorno_teq,timed_endpoints,40268
osorno_teq,wire_length_um,311254
osorno_teq_eco,bench_bist_cycles,3105
osorno_teq_eco,bench_frame_cycles,1700
osorno_teq_eco,bench_pass2_end_ns,8715
osorno_teq_eco,bench_pass2_start_ns,7996
osorno_teq_eco,cell_area_um2,3493.62
osorno_teq_eco,core_area_um2,131566
osorno_teq_eco,die_area_um2,133975
osorno_teq_eco,excepted_endpoints,1536
osorno_teq_eco,exceptions,15
osorno_teq_eco,hold_slack_ns,0.011094
osorno_teq_eco,max_delays_ns,0.889
osorno_teq_eco,period_ns,0.889
osorno_teq_eco,power_mw,219.245
osorno_teq_eco,setup_slack_ns,0.009227
osorno_teq_eco,synth_cells,19095
osorno_teq_eco,timed_endpoints,39740
osorno_teq_eco,wire_length_um,318865
teq_lane,bench_bist_cycles,3105
teq_lane,bench_frame_cycles,1700
teq_lane,bench_pass2_end_ns,8715
teq_lane,bench_pass2_start_ns,7996
teq_lane,cell_area_um2,8890.17
teq_lane,core_area_um2,23678.6
teq_lane,die_area_um2,24389.6
teq_lane,excepted_endpoints,48
teq_lane,exceptions,4
teq_lane,hold_slack_ns,0.010116
teq_lane,period_ns,0.889
teq_lane,power_mw,46.5462
teq_lane,setup_slack_ns,0.01724
teq_lane,synth_cells,55768
teq_lane,timed_endpoints,70666
teq_lane,wire_length_um,257998
