# Scan chain stitching
set block [ord::get_db_block]

source flow/clock_gate.tcl

# Find a port's center
proc port_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops with their placed centers and clock gates
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $scan_twins]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [clock_gate_of $inst]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "only $flop_count scan flops for $scan_chain_count chains"
}

# Order a group's flops up or down the stripe
proc run_of {members direction} {
  if {$direction eq "up"} {
    return [lsort -integer -index 2 $members]
  }
  return [lsort -integer -decreasing -index 2 $members]
}

# Find the member nearest a point
proc nearest_member {members point_x point_y} {
  set best ""
  foreach entry $members {
    lassign $entry inst x y
    set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Cut the chains into vertical stripes of equal count
# Within its stripe a chain takes the flops of one clock gate in one run, so that a link crosses between gates only
# where the chain passes from one gate's run to the next. Runs go up and down the stripe in turn, each starting at the
# remaining gate whose first flop is nearest. The gate with the flop nearest the scan output is kept for the last run,
# which goes down, so that the chain starts and ends near its pins on the south edge.
set flops [lsort -integer -index 1 $flops]
set total_crossings 0
set total_length 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set stripe [lrange $flops $first $last]
  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  lassign [port_center $scan_out] out_x out_y

  # Group the stripe's flops by clock gate
  set groups {}
  foreach entry $stripe {
    dict lappend groups [lindex $entry 3] $entry
  }

  # Keep the gate nearest the scan output for the last run
  set last_gate ""
  if {[dict size $groups] > 1} {
    dict for {gate members} $groups {
      set distance [lindex [nearest_member $members $out_x $out_y] 1]
      if {$last_gate eq "" || $distance < $last_distance} {
        set last_gate $gate
        set last_distance $distance
      }
    }
    set last_members [dict get $groups $last_gate]
    dict unset groups $last_gate
  }

  # Split the largest other gate in two runs that follow each other when the runs would end at the top
  # An even number of runs that starts upward ends downward.
  set split_gate ""
  if {([dict size $groups] + ($last_gate ne "")) % 2} {
    dict for {gate members} $groups {
      if {$split_gate eq "" || [llength $members] > [llength [dict get $groups $split_gate]]} {
        set split_gate $gate
      }
    }
    set members [lsort -integer -index 1 [dict get $groups $split_gate]]
    set half [expr {[llength $members] / 2}]
    set split_east [lrange $members $half end]
    dict set groups $split_gate [lrange $members 0 [expr {$half - 1}]]
  }

  # Chain the runs
  lassign [port_center $scan_in] point_x point_y
  set direction up
  set order {}
  while {[dict size $groups]} {
    set best ""
    dict for {gate members} $groups {
      lassign [lindex [run_of $members $direction] 0] inst x y
      set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $gate
        set best_distance $distance
      }
    }
    set run [run_of [dict get $groups $best] $direction]
    dict unset groups $best
    set direction [expr {$direction eq "up" ? "down" : "up"}]

    # Follow the west half of a split gate with its east half
    if {$best eq $split_gate} {
      lappend run {*}[run_of $split_east $direction]
      set direction [expr {$direction eq "up" ? "down" : "up"}]
    }
    lappend order {*}$run
    lassign [lindex $run end] inst point_x point_y
  }
  if {$last_gate ne ""} {
    if {$direction ne "down"} {
      error "chain $chain: the last run would go up"
    }
    lappend order {*}[run_of $last_members down]
  }

  # Measure the chain's links and its crossings between clock gates
  lassign [port_center $scan_in] point_x point_y
  set crossings 0
  set length 0
  set previous_gate ""
  foreach entry $order {
    lassign $entry inst x y gate
    incr length [expr {abs($x - $point_x) + abs($y - $point_y)}]
    if {$previous_gate ne "" && $gate ne $previous_gate} {
      incr crossings
    }
    lassign [list $x $y $gate] point_x point_y previous_gate
  }
  set tail_distance [expr {abs($out_x - $point_x) + abs($out_y - $point_y)}]
  incr length $tail_distance
  lassign [port_center $scan_in] x y
  lassign [lindex $order 0] inst point_x point_y
  set head_distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
  incr total_crossings $crossings
  incr total_length $length
  set order [lmap entry $order {lindex $entry 0}]

  # Feed the first flop from its scan input
  [[lindex $order 0] findITerm SI] connect [$scan_in getNet]

  # Link each flop's output to the next flop's scan input
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    set output_net [[$previous findITerm QN] getNet]
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block "[$previous getName]_scan"]
      [$previous findITerm QN] connect $output_net
    }
    [[lindex $order $index] findITerm SI] connect $output_net
  }

  # Drive the scan output from the last flop
  set tail [lindex $order end]
  set tail_net [[$tail findITerm QN] getNet]
  if {$tail_net eq "NULL"} {
    set tail_net [odb::dbNet_create $block "[$tail getName]_scan"]
    [$tail findITerm QN] connect $tail_net
  }
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $tail_net

  # Rename the tie net that carried the port's name
  # The RTL ties the scan outputs low, so the tie cell's net kept the port's name and would short the port in a netlist.
  if {$old_net ne "NULL" && [$old_net getName] eq [$scan_out getName]} {
    $old_net rename "scan_tie_low_$chain"
  }
  puts [format "Chain %d: %d flops, %d crossings between clock gates, %.0f um, %s %.1f um from its pin to %s %.1f um from its pin" \
    $chain [llength $order] $crossings [ord::dbu_to_microns $length] [[lindex $order 0] getName] \
    [ord::dbu_to_microns $head_distance] [$tail getName] [ord::dbu_to_microns $tail_distance]]
}
puts [format "Chains: %d crossings between clock gates, %.0f um of links" $total_crossings [ord::dbu_to_microns $total_length]]

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
