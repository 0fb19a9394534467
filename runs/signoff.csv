name,figure,value
retry_decoder,bench_cycles,39165
retry_decoder,bench_trial_slack_cycles,10
retry_decoder,cell_area_um2,20328.9
retry_decoder,core_area_um2,136679
retry_decoder,die_area_um2,136679
retry_decoder,excepted_endpoints,8
retry_decoder,exceptions,6
retry_decoder,hold_slack_ns,0.012038
retry_decoder,max_delays_ns,0.445
retry_decoder,period_ns,0.889
retry_decoder,power_mw,117.806
retry_decoder,setup_slack_ns,0.025672
retry_decoder,synth_cells,109481
retry_decoder,timed_endpoints,112104
retry_decoder,wire_length_um,1.54603e+06
