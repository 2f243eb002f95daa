# Timing model constraints

# Core clock, at the grade's period
# The hand-off propagates it through the built tree, so the model's arcs include the insertion delay.
source constraints/ime_grade.tcl
set period $grade_period
create_clock -name clk -period $period [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Hold the scan enable and test mode low, as in function
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Load every output
# No input gets a driving cell, because write_timing_model would add its delay to every arc and a chip timer adds its
# own driver. The hand-off sets the data inputs' transition for each model that it writes.
set_load 5 [all_outputs]
