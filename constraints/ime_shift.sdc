# Scan shift mode

# Shift clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Hold the chains in shift and test mode high
# The case analysis sits on the scan flops' own enable pins, because the timer passes no clock edge through a clock
# gate whose test enable, scan_en, is constant. The spare flops keep their enable tied low and are left out.
set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* && name !~ spare_*"] -filter "name == SE"]
set_case_analysis 1 $scan_enables
set_case_analysis 1 [get_ports test_mode]

# Interfaces
# The functional ports keep the grade's functional budgets in ps, so they are met with ease at the shift period but
# never unconstrained.
source constraints/ime_interfaces.sdc

# Scan enable, south
# The tester drives scan_en within the scan ports' budget, and it is timed to the clock gates' test enables.
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
