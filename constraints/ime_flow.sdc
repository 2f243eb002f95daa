# Implementation constraints

# Core clock
# scan_en and test_mode stay free, so shift paths behind the clock gates are timed at the functional period and repaired for hold.
set period 1000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Bound fanout for repair
# Without a bound, repair drives scan_en and the synchronized reset through one long series of buffers.
set_max_fanout 24 [current_design]

# Interfaces
source constraints/ime_interfaces.sdc
