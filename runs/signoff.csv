name,figure,value
sts_lane,bench_cycles,9398
sts_lane,bench_side_mops,450.5
sts_lane,bench_trigger_cycles,5
sts_lane,cell_area_um2,7503.86
sts_lane,core_area_um2,25101.2
sts_lane,die_area_um2,25449.4
sts_lane,excepted_endpoints,0
sts_lane,exceptions,2
sts_lane,hold_slack_ns,0.00808
sts_lane,period_ns,1.111
sts_lane,power_mw,40.0869
sts_lane,setup_slack_ns,0.015849
sts_lane,synth_cells,46691
sts_lane,timed_endpoints,31898
sts_lane,wire_length_um,372603
sts_top,bench_cycles,8015
sts_top,bench_side_mops,457.1
sts_top,cell_area_um2,4713
sts_top,core_area_um2,248356
sts_top,die_area_um2,248600
sts_top,excepted_endpoints,264
sts_top,exceptions,8
sts_top,hold_slack_ns,0.004613
sts_top,max_delays_ns,1
sts_top,period_ns,1.111
sts_top,power_mw,336.957
sts_top,setup_slack_ns,0.004832
sts_top,synth_cells,20117
sts_top,timed_endpoints,22216
sts_top,wire_length_um,875041
