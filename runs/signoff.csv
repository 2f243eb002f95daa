name,figure,value
ime,bench_cycles_per_block,135.48
ime,cell_area_um2,5480.23
ime,core_area_um2,25092.9
ime,die_area_um2,26508.4
ime,excepted_endpoints,526
ime,exceptions,6
ime,hold_slack_ns,0.004005
ime,max_delays_ns,11
ime,period_ns,1
ime,power_mw,58.6417
ime,setup_slack_ns,0.033036
ime,synth_cells,33111
ime,timed_endpoints,26922
ime,wire_length_um,276580
ime_1250,bench_cycles_per_block,135.48
ime_1250,cell_area_um2,5495.07
ime_1250,core_area_um2,25092.9
ime_1250,die_area_um2,26508.4
ime_1250,excepted_endpoints,526
ime_1250,exceptions,6
ime_1250,hold_slack_ns,0.005599
ime_1250,max_delays_ns,10.8
ime_1250,period_ns,0.8
ime_1250,power_mw,73.3091
ime_1250,setup_slack_ns,0.009598
ime_1250,synth_cells,33111
ime_1250,timed_endpoints,26922
ime_1250,wire_length_um,274786
ime_step_limit,bench_cycles_per_block,135.48
ime_step_limit,cell_area_um2,5480.23
ime_step_limit,core_area_um2,25092.9
ime_step_limit,die_area_um2,26508.4
ime_step_limit,excepted_endpoints,532
ime_step_limit,exceptions,6
ime_step_limit,hold_slack_ns,0.004004
ime_step_limit,max_delays_ns,11
ime_step_limit,period_ns,1
ime_step_limit,power_mw,58.6617
ime_step_limit,setup_slack_ns,0.032382
ime_step_limit,synth_cells,33089
ime_step_limit,timed_endpoints,26952
ime_step_limit,wire_length_um,279048
ime_1250_step_limit,bench_cycles_per_block,135.48
ime_1250_step_limit,cell_area_um2,5495.07
ime_1250_step_limit,core_area_um2,25092.9
ime_1250_step_limit,die_area_um2,26508.4
ime_1250_step_limit,excepted_endpoints,532
ime_1250_step_limit,exceptions,6
ime_1250_step_limit,hold_slack_ns,0.005469
ime_1250_step_limit,max_delays_ns,10.8
ime_1250_step_limit,period_ns,0.8
ime_1250_step_limit,power_mw,73.3368
ime_1250_step_limit,setup_slack_ns,0.010469
ime_1250_step_limit,synth_cells,33089
ime_1250_step_limit,timed_endpoints,26952
ime_1250_step_limit,wire_length_um,277475
