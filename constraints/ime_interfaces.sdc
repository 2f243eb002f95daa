# Interface constraints

# Drive every input and load every output
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets as shares of the grade's period, in functional and in shift mode alike
# The neighbours run on the same clock, so each port keeps the specification's share at every grade: 65% for the
# refill port, 45% for the current pixels and commands, and 40% for the results.
source constraints/ime_grade.tcl
set ref_budget [expr {65 * $grade_period / 100}]
set cur_budget [expr {45 * $grade_period / 100}]
set cmd_budget [expr {45 * $grade_period / 100}]
set result_budget [expr {40 * $grade_period / 100}]

# Reference refill port, north
set ref_inputs [get_ports {ref_valid ref_first ref_row_start ref_row_tag[*] ref_data[*]}]
set_input_delay {*}$outside -max $ref_budget $ref_inputs
set_input_delay {*}$outside -min 0 $ref_inputs
set_output_delay {*}$outside -max $ref_budget [get_ports ref_ready]
set_output_delay {*}$outside -min 0 [get_ports ref_ready]

# Current pixels, west
set cur_inputs [get_ports {cur_valid cur_first cur_row_start cur_row_tag[*] cur_data[*]}]
set_input_delay {*}$outside -max $cur_budget $cur_inputs
set_input_delay {*}$outside -min 0 $cur_inputs
set_output_delay {*}$outside -max $cur_budget [get_ports cur_ready]
set_output_delay {*}$outside -min 0 [get_ports cur_ready]

# Command stream, west
set cmd_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -max $cmd_budget $cmd_inputs
set_input_delay {*}$outside -min 0 $cmd_inputs
set_output_delay {*}$outside -max $cmd_budget [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# Results to mode decision, east
set result_outputs [get_ports {result_valid result_data[*]}]
set_input_delay {*}$outside -max $result_budget [get_ports result_ready]
set_input_delay {*}$outside -min 0 [get_ports result_ready]
set_output_delay {*}$outside -max $result_budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan ports, south
# The tester drives and samples them within 40% of the period, which leaves 60% to the first and last flop of a chain.
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Test controls, south
# The tester sets scan_en and test_mode at the clock edge between shift and capture, so they take no budget here.
# The shift mode gives scan_en the scan ports' budget, because there it is timed to the clock gates' test enables.
set_input_delay {*}$outside 0 [get_ports {scan_en test_mode}]

# Asynchronous reset, south
# rst_n is asynchronous, so the clock and zero delay below only make its paths timed. Its path to the synchronizer's
# first stage and, in test mode, its paths to the register resets and the ready gates must settle within one period.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]

# Cut the hold check of the asynchronous reset
# In function its release reaches the registers only through the synchronizer, and in test mode the tester moves it with the clock stopped.
set_false_path -hold -from [get_ports rst_n]
