# Detailed route
source flow/common.tcl
open_checkpoint 7_groute
set report_dir $build_dir/reports
file mkdir $report_dir

# Refuse a checkpoint without global routes
if {![grt::have_routes]} {
  error "7_groute holds no global routes"
}

# Route on the global route's layers
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
detailed_route \
  -output_drc $report_dir/8_droute_drc.rpt \
  -output_maze $build_dir/logs/8_droute_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# Refuse open nets
if {![design_is_routed]} {
  error "some nets are not routed"
}

# Save
save_checkpoint 8_droute
