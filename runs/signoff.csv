name,figure,value
bw_channel,bench_symbol_cycles,12449
bw_channel,cell_area_um2,8974.79
bw_channel,core_area_um2,13960.4
bw_channel,die_area_um2,14557.5
bw_channel,excepted_endpoints,150
bw_channel,exceptions,9
bw_channel,hold_slack_ns,0.005491
bw_channel,max_delays_ns,0.8889
bw_channel,period_ns,0.8889
bw_channel,power_mw,22.0866
bw_channel,setup_slack_ns,0.021836
bw_channel,synth_cells,62762
bw_channel,timed_endpoints,36916
bw_channel,wire_length_um,534739
bw_top,bench_symbol_cycles,12449
bw_top,cell_area_um2,6583.13
bw_top,core_area_um2,277089
bw_top,die_area_um2,279666
bw_top,excepted_endpoints,292
bw_top,exceptions,16
bw_top,hold_slack_ns,-0.010013
bw_top,max_delays_ns,44.1951
bw_top,period_ns,0.8889
bw_top,power_mw,451.178
bw_top,setup_slack_ns,8e-05
bw_top,synth_cells,37233
bw_top,timed_endpoints,51337
bw_top,wire_length_um,1.53253e+06
