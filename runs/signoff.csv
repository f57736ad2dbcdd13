name,figure,value
nile_chan,bench_cycles,140676
nile_chan,bench_line_cycles,256
nile_chan,bench_line_latency_cycles,284
nile_chan,cell_area_um2,3281.26
nile_chan,core_area_um2,8009.9
nile_chan,die_area_um2,8494.66
nile_chan,excepted_endpoints,0
nile_chan,exceptions,2
nile_chan,hold_slack_ns,0.008637
nile_chan,own_power_mw,1.31574
nile_chan,period_ns,0.833
nile_chan,power_mw,18.111
nile_chan,setup_slack_ns,0.025486
nile_chan,synth_cells,19972
nile_chan,timed_endpoints,11612
nile_chan,wire_length_um,105898
nile_idm,bench_cycles,140676
nile_idm,bench_line_cycles,256
nile_idm,bench_line_latency_cycles,284
nile_idm,cell_area_um2,2083.88
nile_idm,core_area_um2,56339.6
nile_idm,die_area_um2,57644.5
nile_idm,excepted_endpoints,540
nile_idm,exceptions,10
nile_idm,hold_slack_ns,0.012719
nile_idm,max_delays_ns,15.833
nile_idm,own_power_mw,4.56173
nile_idm,period_ns,0.833
nile_idm,power_mw,131.594
nile_idm,setup_slack_ns,0.03523
nile_idm,synth_cells,7355
nile_idm,timed_endpoints,11870
nile_idm,wire_length_um,209616
nile_idm_column,bench_cycles,140676
nile_idm_column,bench_line_cycles,256
nile_idm_column,bench_line_latency_cycles,284
nile_idm_column,cell_area_um2,2132.78
nile_idm_column,core_area_um2,56908.7
nile_idm_column,die_area_um2,58299.5
nile_idm_column,excepted_endpoints,540
nile_idm_column,exceptions,10
nile_idm_column,hold_slack_ns,0.013521
nile_idm_column,max_delays_ns,15.833
nile_idm_column,own_power_mw,4.43524
nile_idm_column,period_ns,0.833
nile_idm_column,power_mw,131.468
nile_idm_column,setup_slack_ns,0.046288
nile_idm_column,synth_cells,7355
nile_idm_column,timed_endpoints,11870
nile_idm_column,wire_length_um,226982
nile_idm_eco,bench_cycles,130927
nile_idm_eco,bench_line_cycles,256
nile_idm_eco,bench_line_latency_cycles,283
nile_idm_eco,cell_area_um2,2132.5
nile_idm_eco,core_area_um2,56339.6
nile_idm_eco,die_area_um2,57644.5
nile_idm_eco,excepted_endpoints,540
nile_idm_eco,exceptions,10
nile_idm_eco,hold_slack_ns,0.0129
nile_idm_eco,max_delays_ns,15.909
nile_idm_eco,period_ns,0.909
nile_idm_eco,power_mw,121.948
nile_idm_eco,setup_slack_ns,0.070984
nile_idm_eco,synth_cells,7381
nile_idm_eco,timed_endpoints,11866
nile_idm_eco,wire_length_um,206997
