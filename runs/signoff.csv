name,figure,value
ime,bench_cycles_per_block,135.48
ime,cell_area_um2,5449.35
ime,core_area_um2,25092.9
ime,die_area_um2,26508.4
ime,excepted_endpoints,520
ime,exceptions,6
ime,hold_slack_ns,0.000472
ime,max_delays_ns,11
ime,period_ns,1
ime,power_mw,58.6385
ime,setup_slack_ns,0.01881
ime,synth_cells,32992
ime,timed_endpoints,26819
ime,wire_length_um,281230
ime_1250,bench_cycles_per_block,135.48
ime_1250,cell_area_um2,5483.26
ime_1250,core_area_um2,25092.9
ime_1250,die_area_um2,26508.4
ime_1250,excepted_endpoints,520
ime_1250,exceptions,6
ime_1250,hold_slack_ns,0.003614
ime_1250,max_delays_ns,10.8
ime_1250,period_ns,0.8
ime_1250,power_mw,73.1214
ime_1250,setup_slack_ns,0.014961
ime_1250,synth_cells,32992
ime_1250,timed_endpoints,26819
ime_1250,wire_length_um,282185
