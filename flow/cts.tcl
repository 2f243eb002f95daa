# Clock tree
source flow/common.tcl
open_checkpoint 5_place
read_sdc $flow_sdc
set_wire_parasitics
set_dont_use_cells
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# Left on, they get a macro tree of their own that reaches them well before the registers, which costs hold buffers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}
puts "Took [llength $sram_clock_pins] SRAM clock pins off the tree"

# Build the tree
clock_tree_synthesis \
  -root_buf [lindex $clock_buffers 0] \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# Size the leaf buffers to their load
set clock_buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set leaf_master $clock_buffer_master
if {$clock_leaf_buffer ne ""} {
  estimate_parasitics -placement
  set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
  set sized_leaves 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr registers
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        incr others
      }
    }
    set output [get_pins "[string map {\\ {}} [[$driver getInst] getName]]/Y"]
    if {$registers && !$others && [[$output net] capacitance [sta::cmd_scene] max] * 1e15 <= $clock_leaf_load} {
      [$driver getInst] swapMaster $leaf_master
      incr sized_leaves
    }
  }
  puts "Sized $sized_leaves leaf buffers to $clock_leaf_buffer"
}

# Buffer the far ends of leaf nets
# The router keeps only trunk nets of the tree on M4 and above, and routes a leaf net like a signal. A tree tap that is
# far from its registers, or across an SRAM from them, then gets a long leaf wire on M2 and M3 around the SRAM, which
# breaks the clock slew limit. A buffer at the registers' centre turns that wire into a trunk net. It is fed from the
# input net of the leaf's own buffer, so that its registers sit at the same depth of the tree as the leaf's others.
set reach [ord::microns_to_dbu $clock_leaf_reach]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set repeaters 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set sinks {}
  set farthest 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks $iterm
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    incr sum_x $x
    incr sum_y $y
    foreach box $sram_boxes {
      lassign $box lx ly ux uy
      if {min($x, $driver_x) < $ux && max($x, $driver_x) > $lx && min($y, $driver_y) < $uy && max($y, $driver_y) > $ly} {
        set farthest [expr {max($farthest, $reach + 1)}]
      }
    }
  }
  if {![llength $sinks] || $farthest <= $reach} {
    continue
  }
  set repeater [odb::dbInst_create $block $clock_buffer_master clkbuf_reach_$repeaters]
  set far_net [odb::dbNet_create $block clknet_reach_$repeaters]
  $far_net setSigType CLOCK
  [$repeater findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  [$repeater findITerm Y] connect $far_net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $far_net
  }
  $repeater setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $repeater setPlacementStatus PLACED
  puts [format "Buffer %d registers of %s, %.1f um from its driver" [llength $sinks] [$net getName] [ord::dbu_to_microns $farthest]]
  incr repeaters

  # Remove the leaf that is left with its dummy loads alone
  if {$clock_leaf_buffer eq ""} {
    continue
  }
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![string match clkload* [[$iterm getInst] getName]]} {
      set dummies {}
      break
    }
    lappend dummies [$iterm getInst]
  }
  if {[llength $dummies] || [llength [$net getITerms]] == 1} {
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# Find the leaf buffers of the ungated tree
# A leaf buffer drives register clock pins directly, so a buffer beside it on the same input net sees their latency.
set leaves {}
set pending [list [[$block findBTerm $clock_port] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set is_leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master_name]} {
      set is_leaf 1
    }
  }
  set driver [$net getFirstOutput]
  if {$is_leaf && $driver ne "NULL"} {
    lappend leaves [$driver getInst]
  }
}
puts "Found [llength $leaves] leaf buffers of the ungated tree"

# Measure the registers' mean latency at the slow corner
proc mean_register_latency {} {
  set latencies {}
  foreach pin [all_registers -clock $::clock_name -clock_pins] {
    set master_name [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master_name] && ![string match fakeram* $master_name]} {
      lappend latencies [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Time the tree as built
set_propagated_clock [all_clocks]

# Collect the register clock pins that a clock net reaches through buffers
proc register_clock_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Average the slow arrival over register clock pins, named as the timer names them
proc mean_arrival {names} {
  global register_pins
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [get_property [dict get $register_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $names]}]
}

# Move each clock gate's registers toward the ungated registers' mean
# The tree builder gives each gated clock a tree of its own, whose depth follows its register count, and balances it
# against the ungated tree only coarsely. A late gate is fed from the input net of its driver, an early gate gets one
# more buffer beside its clock pin, each a step of 15 to 30 ps at the slow corner. A step that leaves the gate farther
# from the mean than before is taken back, and the gate is not changed again.
set register_pins {}
foreach pin [all_registers -clock $::clock_name -clock_pins] {
  dict set register_pins [get_full_name $pin] $pin
}
set ungated_pins [register_clock_pins [[$block findBTerm $clock_port] getNet]]
set gate_groups {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gate_groups $inst [register_clock_pins [[$inst findITerm GCLK] getNet]]
  }
}
puts "Balancing [dict size $gate_groups] clock gates against [llength $ungated_pins] ungated registers"
set gate_buffers 0
set gate_steps {}
for {set pass 1} {$pass <= $clock_gate_passes} {incr pass} {
  estimate_parasitics -placement
  set ungated_mean [mean_arrival $ungated_pins]
  set changed 0
  dict for {gate pins} $gate_groups {
    set offset [expr {[mean_arrival $pins] - $ungated_mean}]
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    set driver [$feed getFirstOutput]
    set action kept
    if {[dict exists $gate_steps $gate]} {
      lassign [dict get $gate_steps $gate] previous old_net buffer
      if {$previous eq "done"} {
        continue
      }
      if {abs($offset) > abs($previous)} {
        $clock_pin disconnect
        $clock_pin connect $old_net
        if {$buffer ne "NULL"} {
          set buffer_net [[$buffer findITerm Y] getNet]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $buffer_net
        }
        dict set gate_steps $gate {done NULL NULL}
        puts [format "Gate pass %d: %s, %+.1f ps from the ungated mean, step taken back" $pass [$gate getName] $offset]
        incr changed
        continue
      }
    }
    if {$pass < $clock_gate_passes && $offset > $clock_gate_tolerance && $driver ne "NULL"
        && [string match BUF* [[[$driver getInst] getMaster] getName]] && ![string match clkbuf_gate_* [[$driver getInst] getName]]} {
      set driver [$driver getInst]
      set saving [expr {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] -
        [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
      if {$saving < 2 * $offset} {
        $clock_pin disconnect
        $clock_pin connect [[$driver findITerm A] getNet]
        dict set gate_steps $gate [list $offset $feed NULL]
        set action [format "moved above %s" [$driver getName]]
        incr changed
      }
    } elseif {$pass < $clock_gate_passes && $offset < -$clock_gate_tolerance} {
      set buffer [odb::dbInst_create $block $leaf_master clkbuf_gate_$gate_buffers]
      set net [odb::dbNet_create $block clknet_gate_$gate_buffers]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      dict set gate_steps $gate [list $offset $feed $buffer]
      set action "buffered"
      incr gate_buffers
      incr changed
    }
    puts [format "Gate pass %d: %s, %d registers, %+.1f ps from the ungated mean, %s" $pass [$gate getName] \
      [llength $pins] $offset $action]
  }
  if {!$changed} {
    break
  }
}

# Give each SRAM clock pin a buffer of its own beside the pin
# The buffer drives only the short wire to the pin. It starts on the input net of the nearest leaf buffer.
set halo [ord::microns_to_dbu $macro_halo]
set sram_buffers {}
foreach pin $sram_clock_pins {
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_leaf $leaf
    }
  }
  set wrapper [lindex [split [$sram getName] .] 0]
  set buffer [odb::dbInst_create $block $clock_buffer_master clkbuf_sram_$wrapper]
  set net [odb::dbNet_create $block clknet_sram_$wrapper]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best_leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$sram getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $halo - [$clock_buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation $x [expr {min($pin_y, [$box yMax] - [$clock_buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $buffer [$sram getName]]
}
global_connect

# Move each SRAM buffer up the tree while the SRAM is clocked late
# Each buffer's input wire loads the net that feeds it, so an SRAM fed beside its nearest leaf was clocked up to
# 70 ps after the registers. A move to the net above takes one buffer stage off its latency.
for {set pass 1} {$pass <= $sram_clock_passes} {incr pass} {
  estimate_parasitics -placement
  set mean_latency [mean_register_latency]
  set moved 0
  foreach entry $sram_buffers {
    lassign $entry buffer sram_name
    set latency [get_property [get_pins $sram_name/clk] arrival_max_rise]
    set feed [[$buffer findITerm A] getNet]
    set driver [$feed getFirstOutput]
    puts [format "Pass %d: %s on %s at %.1f ps, registers' mean %.1f ps" $pass $sram_name [$feed getName] $latency $mean_latency]
    if {$pass < $sram_clock_passes && $latency - $mean_latency > $sram_clock_tolerance && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}

# Order each scan run by leaf net, now that the leaves are known
source flow/restitch.tcl

# Read the constraints again
# Port budgets now count from the mean arrival that the tree gives.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_clock_skew -digits 1
foreach {corner check} {slow max fast min} {
  puts [format "Before repair, %s %s worst slack %.1f ps" $corner $check [sta::worst_slack -corner $corner -$check]]
}

# Repair setup with SLVT cells allowed
set_dont_use_cells free
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $repair_buffer_percent -verbose

# Repair hold at both corners with LVT cells and the delay cells
repair_hold

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach {corner check} {slow max fast min} {
  puts [format "After repair, %s %s worst slack %.1f ps" $corner $check [sta::worst_slack -corner $corner -$check]]
}

# Connect the supplies of new cells
global_connect

# Save
save_checkpoint 6_cts
