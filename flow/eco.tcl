# Port register ECO and the last repairs
source flow/common.tcl
open_checkpoint 8_droute
set block [ord::get_db_block]
set report_dir $build_dir/reports

# Read the planned moves
set channel [open $report_dir/9_eco_moves.txt]
set moves [split [string trim [read $channel]] "\n"]
close $channel
puts "eco: [llength $moves] port registers to move"

# Time the routed block from the extraction that the plan wrote
# Extraction in this session would go into the database that it saves.
read_sdc $flow_sdc
set_wire_parasitics
set_dont_use_cells
read_spef $build_dir/8_droute.spef

# Note each cell's master, to tell whether the repairs changed anything
proc cell_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $signal_route_layers $route_adjustment
global_route -start_incremental
set masters_before [cell_masters $block]

# Reconnect the moved registers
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

# Repair the last slew and hold misses on the extracted block
# The global-route estimate can read a long net well under the slew limit: an INVx1 that drove 24 fF over about
# 100 um gave 0.325 ns at sign-off, against the kit's 0.32. Hold also moves by a few ps after global route. Slew is
# repaired to 20 ps under the limit and hold to 3 ps, on the extracted parasitics, before the block is routed again.
set eco_slew_limit 300
set eco_hold_margin 3
set_max_transition $eco_slew_limit [current_design]
repair_design -verbose
unset_dont_use [get_lib_cells */$hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin -max_buffer_percent $repair_buffer_percent -verbose
set_dont_use_cells
detailed_placement
check_placement -verbose
global_connect

# Count what changed
set masters_after [cell_masters $block]
set added 0
set resized 0
dict for {name master} $masters_after {
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne $master} {
    incr resized
  }
}
puts "eco: $added cells added and $resized resized by the repairs"

# Route the block again after any change
# The incremental global route gives the touched nets new guides. The detailed router in a fresh session does not
# keep the wires of a routed block: routed over them, its first pass ended near 470,000 violations. Every signal
# wire is therefore removed, and the block is routed anew from the guides, as the detailed route stage does.
dict for {net_name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {[llength $moves] || $added || $resized} {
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
