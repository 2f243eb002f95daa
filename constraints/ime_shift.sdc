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
# Case analysis goes on the scan flops' own enable pins and not on scan_en, which is also the clock gates' test
# enable. The timer passes no clock edge through a gate whose test enable is constant, so every register behind a
# gate would go untimed. The spare flops are left out, because their enable is tied low until an ECO uses them.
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
