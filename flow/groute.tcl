# Global route
source flow/common.tcl
open_checkpoint 6_cts
read_sdc $flow_sdc
set_wire_parasitics
set_dont_use_cells
set report_dir $build_dir/reports
file mkdir $report_dir

# Route signals on M2 to M7 and the clock on M4 to M7
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $signal_route_layers $route_adjustment

# Route, and keep a failed route for its congestion map
if {[catch {global_route -congestion_report_file $report_dir/7_groute_congestion.rpt -verbose} message]} {
  save_checkpoint 7_groute_failed
  error $message
}

# Report timing from the routes
proc report_slack {step} {
  foreach {corner check} {slow max fast min} {
    puts [format "%s, %s %s worst slack %.1f ps" $step $corner $check [sta::worst_slack -corner $corner -$check]]
  }
}
estimate_parasitics -global_routing
report_slack "Routed"

# Repair slew and capacitance from the routes
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_groute_congestion_design.rpt

# Repair setup with SLVT cells allowed
estimate_parasitics -global_routing
set_dont_use_cells free
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $repair_buffer_percent -verbose

# Repair hold at both corners with LVT cells and the delay cells
repair_hold

# Give back the hold delay that paths short of setup do not need
puts "Stepped down [trim_hold_cells] delay cells on paths short of setup"

# Place decaps beside the clock tree, the SRAMs and the worst drop
source flow/decap.tcl

# Route the repaired nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_groute_congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_slack "Repaired"

# Connect the supplies of new cells
global_connect

# Save
save_checkpoint 7_groute
