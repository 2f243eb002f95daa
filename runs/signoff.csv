name,figure,value
ime,bench_cycles_per_block,135.47
ime,cell_area_um2,5695.36
ime,core_area_um2,25092.9
ime,die_area_um2,26508.4
ime,excepted_endpoints,514
ime,exceptions,6
ime,hold_slack_ns,0.003477
ime,max_delays_ns,11
ime,period_ns,1
ime,power_mw,58.6908
ime,setup_slack_ns,0.009356
ime,synth_cells,32923
ime,timed_endpoints,26753
ime,wire_length_um,277199
