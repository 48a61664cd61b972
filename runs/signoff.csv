name,figure,value
ack_merge,bench_ack_interval,5
ack_merge,bench_pack_rate_per_lane,1
ack_merge,cell_area_um2,3169.94
ack_merge,core_area_um2,8626.69
ack_merge,die_area_um2,9032.6
ack_merge,excepted_endpoints,48
ack_merge,exceptions,6
ack_merge,hold_slack_ns,0.010269
ack_merge,multicycles,3
ack_merge,period_ns,1.111
ack_merge,power_mw,9.39704
ack_merge,setup_slack_ns,0.020094
ack_merge,synth_cells,14634
ack_merge,timed_endpoints,19860
ack_merge,wire_length_um,115481
dso_scheduler,bench_ack_interval,5
dso_scheduler,bench_pack_rate_per_lane,1
dso_scheduler,cell_area_um2,2897.51
dso_scheduler,core_area_um2,29512.4
dso_scheduler,die_area_um2,84883.1
dso_scheduler,excepted_endpoints,828
dso_scheduler,exceptions,17
dso_scheduler,hold_slack_ns,0.00961
dso_scheduler,max_delays_ns,1.111
dso_scheduler,multicycles,3
dso_scheduler,period_ns,1.111
dso_scheduler,power_mw,63.5645
dso_scheduler,setup_slack_ns,0.070333
dso_scheduler,synth_cells,11360
dso_scheduler,timed_endpoints,19016
dso_scheduler,wire_length_um,503430
dso_scheduler_eco,bench_ack_interval,5
dso_scheduler_eco,bench_pack_rate_per_lane,1
dso_scheduler_eco,cell_area_um2,3059.45
dso_scheduler_eco,core_area_um2,32402.5
dso_scheduler_eco,die_area_um2,99043.6
dso_scheduler_eco,excepted_endpoints,824
dso_scheduler_eco,exceptions,17
dso_scheduler_eco,hold_slack_ns,0.009054
dso_scheduler_eco,max_delays_ns,1.25
dso_scheduler_eco,multicycles,3
dso_scheduler_eco,period_ns,1.25
dso_scheduler_eco,power_mw,102.233
dso_scheduler_eco,setup_slack_ns,0.100678
dso_scheduler_eco,synth_cells,10910
dso_scheduler_eco,timed_endpoints,18912
dso_scheduler_eco,wire_length_um,515939
segment_engine,bench_ack_interval,5
segment_engine,bench_pack_rate_per_lane,1
segment_engine,cell_area_um2,5846.62
segment_engine,core_area_um2,12271.7
segment_engine,die_area_um2,12765.1
segment_engine,excepted_endpoints,96
segment_engine,exceptions,6
segment_engine,hold_slack_ns,0.00699
segment_engine,multicycles,3
segment_engine,period_ns,1.111
segment_engine,power_mw,11.7292
segment_engine,setup_slack_ns,0.017205
segment_engine,synth_cells,30106
segment_engine,timed_endpoints,28420
segment_engine,wire_length_um,233484
