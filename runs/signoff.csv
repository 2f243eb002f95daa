name,figure,value
ime,bench_cycles_per_block,135.5
ime,cell_area_um2,5360.79
ime,core_area_um2,25092.9
ime,die_area_um2,26508.4
ime,excepted_endpoints,522
ime,exceptions,6
ime,hold_slack_ns,0.003995
ime,max_delays_ns,11
ime,period_ns,1
ime,power_mw,57.4404
ime,setup_slack_ns,0.040241
ime,synth_cells,32826
ime,timed_endpoints,26874
ime,wire_length_um,274304
ime_1250,bench_cycles_per_block,135.5
ime_1250,cell_area_um2,5504.3
ime_1250,core_area_um2,25092.9
ime_1250,die_area_um2,26508.4
ime_1250,excepted_endpoints,522
ime_1250,exceptions,6
ime_1250,hold_slack_ns,0.004056
ime_1250,max_delays_ns,10.8
ime_1250,period_ns,0.8
ime_1250,power_mw,73.1982
ime_1250,setup_slack_ns,0.00182
ime_1250,synth_cells,32826
ime_1250,timed_endpoints,26874
ime_1250,wire_length_um,278557
ime_1250_step_limit,bench_cycles_per_block,135.5
ime_1250_step_limit,cell_area_um2,5466.36
ime_1250_step_limit,core_area_um2,25092.9
ime_1250_step_limit,die_area_um2,26508.4
ime_1250_step_limit,excepted_endpoints,528
ime_1250_step_limit,exceptions,6
ime_1250_step_limit,hold_slack_ns,0.004774
ime_1250_step_limit,max_delays_ns,10.8
ime_1250_step_limit,period_ns,0.8
ime_1250_step_limit,power_mw,73.3736
ime_1250_step_limit,setup_slack_ns,0.01137
ime_1250_step_limit,synth_cells,33076
ime_1250_step_limit,timed_endpoints,26904
ime_1250_step_limit,wire_length_um,282444
ime_step_limit,bench_cycles_per_block,135.5
ime_step_limit,cell_area_um2,5360.79
ime_step_limit,core_area_um2,25092.9
ime_step_limit,die_area_um2,26508.4
ime_step_limit,excepted_endpoints,528
ime_step_limit,exceptions,6
ime_step_limit,hold_slack_ns,0.004012
ime_step_limit,max_delays_ns,11
ime_step_limit,period_ns,1
ime_step_limit,power_mw,57.4578
ime_step_limit,setup_slack_ns,0.042127
ime_step_limit,synth_cells,32843
ime_step_limit,timed_endpoints,26904
ime_step_limit,wire_length_um,276755
