# Implementation constraints

# Core clock, at the grade's period
# scan_en and test_mode stay free, so shift paths behind the clock gates are timed at the functional period and repaired for hold.
source constraints/ime_grade.tcl
set period $grade_period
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

# Balance the step loop's first stage
# Stage 1 ends at the reference banks' address and enable pins. After route in run signoff-db1e084 its worst path, from
# the stall register through the read selects, had 180 ps less slack than stage 5, where the specification allows 150.
# Repair only mends negative slack, so the flow alone holds these paths to 48% of the period in data path (480 ps
# at 1.0 GHz), which is 120 ps under what they took there. Sign-off times them against the clock as usual.
set bank_macros [get_cells {u_ref_ee.u_macro u_ref_eo.u_macro u_ref_oe.u_macro u_ref_oo.u_macro}]
set bank_controls [get_pins -of_objects $bank_macros -filter "name =~ addr_in*"]
lappend bank_controls {*}[get_pins -of_objects $bank_macros -filter "name == ce_in"]
lappend bank_controls {*}[get_pins -of_objects $bank_macros -filter "name == we_in"]
set bank_control_delay [expr {48 * $period / 100}]
set_max_delay -ignore_clock_latency $bank_control_delay -to $bank_controls
