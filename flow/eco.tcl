# Port register ECO
source flow/common.tcl
open_checkpoint 8_droute
set block [ord::get_db_block]
set report_dir $build_dir/reports

# Read the planned moves
set channel [open $report_dir/9_eco_moves.txt]
set moves [split [string trim [read $channel]] "\n"]
close $channel
puts "eco: [llength $moves] port registers to move"

# Reconnect the moved registers and route the block again
# The incremental global route gives the touched nets new guides. The detailed router in a fresh session does not
# keep the wires of a routed block: routed over them, its first pass ended near 470,000 violations. Every signal
# wire is therefore removed, and the block is routed anew from the guides, as the detailed route stage does.
if {[llength $moves]} {
  set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
  set_global_routing_layer_adjustment $signal_route_layers $route_adjustment
  global_route -start_incremental
  set touched {}
  foreach move $moves {
    lassign $move instance_name old_name new_name
    set iterm [[$block findInst $instance_name] findITerm CLK]
    set old_net [$block findNet $old_name]
    set new_net [$block findNet $new_name]
    if {[$iterm getNet] ne $old_net} {
      error "$instance_name is no longer on $old_name"
    }
    $iterm disconnect
    $iterm connect $new_net
    puts "eco: moved $instance_name from $old_name to $new_name"
    dict set touched $old_name $old_net
    dict set touched $new_name $new_net
  }
  dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco: removed the wires of $removed nets"
  detailed_route \
    -output_drc $report_dir/9_eco_drc.rpt \
    -output_maze $build_dir/logs/9_eco_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
}

# Refuse open nets
if {![design_is_routed]} {
  error "some nets are not routed"
}

# Save before any extraction
save_checkpoint 9_eco

# Time the result
set ::clock_tree_built 1
read_sdc constraints/ime_func.sdc
set_wire_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/9_eco.spef
read_spef $build_dir/9_eco.spef
foreach {corner check} {slow max fast min} {
  puts [format "eco: after, %s %s worst slack %.1f ps" $corner $check [sta::worst_slack -corner $corner -$check]]
}
