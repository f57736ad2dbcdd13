name,figure,value
nile_chan,bench_cycles,130927
nile_chan,bench_line_cycles,256
nile_chan,bench_line_latency_cycles,283
nile_chan,cell_area_um2,3249.93
nile_chan,core_area_um2,8009.9
nile_chan,die_area_um2,8494.66
nile_chan,excepted_endpoints,0
nile_chan,exceptions,2
nile_chan,hold_slack_ns,0.010831
nile_chan,period_ns,0.909
nile_chan,power_mw,16.8768
nile_chan,setup_slack_ns,0.015447
nile_chan,synth_cells,19812
nile_chan,timed_endpoints,12232
nile_chan,wire_length_um,104213
