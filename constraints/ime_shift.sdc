# Scan shift mode

# Shift clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Hold the scan enable and test mode high, as in shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Interfaces
# The functional ports keep the grade's functional budgets in ps, so they are met with ease at the shift period but
# never unconstrained.
source constraints/ime_interfaces.sdc
