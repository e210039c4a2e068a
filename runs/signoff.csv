name,figure,value
bw_channel,bench_symbol_cycles,12449
bw_channel,cell_area_um2,8799.64
bw_channel,core_area_um2,13743.8
bw_channel,die_area_um2,14336.5
bw_channel,excepted_endpoints,130
bw_channel,exceptions,8
bw_channel,hold_slack_ns,-0.100871
bw_channel,max_delays_ns,0.8889
bw_channel,period_ns,0.8889
bw_channel,power_mw,22.1794
bw_channel,setup_slack_ns,-0.036956
bw_channel,synth_cells,61832
bw_channel,timed_endpoints,36871
bw_channel,wire_length_um,534768
