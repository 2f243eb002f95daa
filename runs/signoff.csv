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
