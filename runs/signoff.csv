name,figure,value
bw_channel,hold_slack_ns,-0.100871
bw_channel,period_ns,0.8889
bw_channel,setup_slack_ns,-0.036956
bw_channel,synth_cells,61832
