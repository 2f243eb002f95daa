# Functional mode

# Core clock, at the grade's period
source constraints/ime_grade.tcl
set period $grade_period
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Hold the scan enable and test mode low, as in function
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Interfaces
source constraints/ime_interfaces.sdc
