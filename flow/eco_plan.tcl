# Port register ECO plan
source flow/common.tcl
open_checkpoint 8_droute

# Time the functional mode, as the port budgets are judged
# The flow's own constraints leave scan_en free, which would put every scan flop on a port path.
set ::clock_tree_built 1
read_sdc constraints/ime_func.sdc
set_wire_parasitics
estimate_stage_parasitics 8_droute
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Move a port register that lies this far from the mean arrival
# The specification holds port registers within 50 ps of the mean at every corner. The slow corner spreads the
# arrivals most, so a register more than 40 ps away there (late arrival, with its 5% derate) moves to a nearby leaf
# net whose registers sit within 25 ps of the mean. A leaf net takes a few such registers at most, so that its own
# arrival stays where it was measured.
# A trial may lower the threshold through ECO_MOVE_THRESHOLD, to take the branch that moves registers.
set move_threshold [expr {[info exists ::env(ECO_MOVE_THRESHOLD)] && $::env(ECO_MOVE_THRESHOLD) ne "" ? $::env(ECO_MOVE_THRESHOLD) : 40.0}]
puts "eco: move threshold $move_threshold ps"
set leaf_tolerance 25.0
set leaf_reach [ord::microns_to_dbu 40.0]
set leaf_added_limit 4

# Keep this much hold slack on the paths that a move shortens
# A register hung on a later leaf loses hold slack at its own inputs, and one hung on an earlier leaf on the paths it
# launches. At a trial threshold of 20 ps, moves made without this check left the scan links into the moved
# registers 11.4 ps short of hold at the fast corner, and a hold repair inside the ECO, on parasitics from the
# restored global routes, could not close them. Extracted slack is checked here instead, and the slow corner's shift
# in arrival bounds the fast corner's.
set hold_guard 5.0

# Measure a clock pin's arrival at the slow corner
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Collect the registers' clock pins
# Clock gates and SRAMs are no registers of the port budgets' mean.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock $::clock_name -clock_pins] {
    set master_name [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master_name] && ![string match fakeram* $master_name]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {} {
  set arrivals [lmap pin [register_clock_pins] {arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Find the registers on port paths
# Inputs count their first registers, outputs the registers that launch them. Paths come from the timer, so
# ports that the constraints hold constant (scan_en, test_mode) count none.
proc add_port_register {pin} {
  global port_registers
  if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
    return
  }
  if {[string match ICG* [get_property $cell ref_name]]} {
    return
  }
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $clock_pin]} {
    dict set port_registers [get_full_name $cell] $clock_pin
  }
}
set port_registers {}
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] $clock_port]
foreach path [find_timing_paths -from [get_ports $data_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  add_port_register [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  add_port_register [get_property $path startpoint]
}
puts "eco: [dict size $port_registers] registers on port paths"

# Report the port registers' spread
proc report_spread {step} {
  global port_registers
  set mean [mean_arrival]
  set worst 0.0
  set worst_name ""
  dict for {name pin} $port_registers {
    set offset [expr {[arrival $pin] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  puts [format "eco: %s, registers' mean %.1f ps, worst port register %+.1f ps (%s)" $step $mean $worst $worst_name]
  return $mean
}
set mean [report_spread "before"]

# Find the gate above a clock net
# A register may move only between leaf nets below the same clock gate, or both below none.
proc clock_gate_above {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [$inst getName]
    }
    if {![string match BUF* $master_name]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return root
    }
  }
}

# List the hold paths of a register with their other ends
# Each entry is the register at the other end (or a port), whether it launches into this register (in) or captures
# from it (out), and the path's hold slack.
proc hold_paths {clock_pin} {
  set cell [get_cells -of_objects $clock_pin]
  set paths {}
  foreach data_pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $data_pin] ne [get_full_name $clock_pin]} {
      foreach path [find_timing_paths -to $data_pin -path_delay min -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint] {
        lappend paths [list [other_end [get_property $path startpoint]] in [get_property $path slack]]
      }
    }
  }
  foreach path [find_timing_paths -from $cell -path_delay min -group_path_count 200 -endpoint_path_count 1] {
    lappend paths [list [other_end [get_property $path endpoint]] out [get_property $path slack]]
  }
  return $paths
}

proc other_end {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
    return [get_full_name $pin]
  }
  return [get_full_name $cell]
}

# Check that a shift in clock arrival leaves hold slack on every path of the register
# Registers moved earlier in the plan count with their own shifts.
proc hold_allows {paths shift} {
  global hold_guard planned_shift
  foreach entry $paths {
    lassign $entry other direction slack
    set other_shift [expr {[dict exists $planned_shift $other] ? [dict get $planned_shift $other] : 0.0}]
    if {$direction eq "in"} {
      set slack [expr {$slack + $other_shift - $shift}]
    } else {
      set slack [expr {$slack + $shift - $other_shift}]
    }
    if {$slack < $hold_guard} {
      return 0
    }
  }
  return 1
}

proc worst_hold {paths direction} {
  set worst 1e30
  foreach entry $paths {
    if {[lindex $entry 1] eq $direction} {
      set worst [expr {min($worst, [lindex $entry 2])}]
    }
  }
  return $worst
}

# Describe each leaf net by its registers' mean arrival
set leaf_arrivals {}
foreach pin [register_clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict lappend leaf_arrivals [$net getName] [arrival $pin]
  }
}
set leaves {}
dict for {net_name arrivals} $leaf_arrivals {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $leaf_mean $x $y [clock_gate_above $net]]
}
puts "eco: [llength $leaves] leaf nets"

# Pick a leaf net for each outlying port register
set moves {}
set added {}
set planned_shift {}
dict for {name pin} $port_registers {
  set offset [expr {[arrival $pin] - $mean}]
  if {abs($offset) <= $move_threshold} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set current [$iterm getNet]
  set gate [clock_gate_above $current]
  lassign [[$iterm getInst] getLocation] register_x register_y
  # Take only a leaf that brings the register at least halfway to the mean
  # A leaf barely closer than the register's own would cost a reroute for nothing.
  set tolerance [expr {min($leaf_tolerance, abs($offset) / 2.0)}]
  set slacks [hold_paths $pin]
  set own_arrival [arrival $pin]
  set held 0
  set best ""
  set best_distance $leaf_reach
  foreach leaf $leaves {
    lassign $leaf net leaf_mean x y leaf_gate
    if {$leaf_gate ne $gate || $net eq $current || abs($leaf_mean - $mean) > $tolerance} {
      continue
    }
    if {![hold_allows $slacks [expr {$leaf_mean - $own_arrival}]]} {
      set held 1
      continue
    }
    if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $leaf_added_limit} {
      continue
    }
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$distance <= $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # Hang a late register one buffer higher when no leaf net serves
  # The nets above a leaf buffer arrive one buffer delay earlier, and its gate domain is the same.
  if {$best eq "" && $offset > 0} {
    set driver [$current getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer_name [[$driver getInst] getName]
      set upper_arrival [arrival [get_pins $buffer_name/A]]
      if {abs($upper_arrival - $mean) <= $tolerance && [hold_allows $slacks [expr {$upper_arrival - $own_arrival}]]} {
        set best [list [[[$driver getInst] findITerm A] getNet] $upper_arrival]
        lassign [[$driver getInst] getLocation] x y
        set best_distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
      }
    }
  }
  if {$best eq ""} {
    set reason [expr {$held ? "hold slack" : "reach"}]
    puts [format "eco: %s at %+.1f ps has no leaf net within %s (hold slack %.1f ps in, %.1f ps out)" $name $offset $reason [worst_hold $slacks in] [worst_hold $slacks out]]
    continue
  }
  lassign $best net leaf_mean
  dict incr added [$net getName]
  dict set planned_shift $name [expr {$leaf_mean - $own_arrival}]
  puts [format "eco: move %s at %+.1f ps from %s to %s (%+.1f ps, %.1f um away)" $name $offset [$current getName] [$net getName] [expr {$leaf_mean - $mean}] [ord::dbu_to_microns $best_distance]]
  lappend moves [list [[$iterm getInst] getName] [$current getName] [$net getName]]
}
puts "eco: [llength $moves] port registers to move"

# Write the moves for the ECO itself
# The extraction above leaves its resistor network in the database. A routed database saved after it failed
# sign-off's routing and GDS checks in run signoff-c8023ae, so this session saves nothing, and the ECO opens the
# routed database afresh.
set channel [open $report_dir/9_eco_moves.txt w]
foreach move $moves {
  puts $channel $move
}
close $channel

