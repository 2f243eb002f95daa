# Scan chain order by leaf net
# Placement stitched each chain in runs of one clock gate, before the tree had leaves. Within each run the flops of a
# leaf net now follow one another, so that more links launch and capture on one leaf. A run keeps its first and last
# flop, so the links between runs and the chain ends stay as they are. Run it before hold repair.
set block [ord::get_db_block]
source flow/clock_gate.tcl

# Find the scan flop that a net feeds directly
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Follow a chain from its scan input, through the port buffer, to its last flop
proc chain_flops {scan_in} {
  set net [$scan_in getNet]
  set flop [scan_load $net]
  if {$flop eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set flop [scan_load [[[$iterm getInst] findITerm Y] getNet]]
      }
    }
  }
  set flops {}
  while {$flop ne ""} {
    lappend flops $flop
    set flop [scan_load [[$flop findITerm QN] getNet]]
  }
  return $flops
}

set before 0
set after 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [chain_flops [$block findBTerm "$scan_in_port\[$chain\]"]]
  if {[llength $flops] < 2} {
    error "chain $chain: [llength $flops] flops traced from its scan input"
  }

  # Cut the chain into runs of one clock gate
  set runs {}
  set run {}
  set previous_gate ""
  foreach flop $flops {
    set gate [clock_gate_of $flop]
    if {$gate ne $previous_gate && [llength $run]} {
      lappend runs $run
      set run {}
    }
    lappend run $flop
    set previous_gate $gate
  }
  lappend runs $run

  # Order each run's inner flops by leaf net, the leaves in the order of their mean place in the run
  set order {}
  foreach run $runs {
    if {[llength $run] < 3} {
      lappend order {*}$run
      continue
    }
    set head [lindex $run 0]
    set tail [lindex $run end]
    set head_leaf [[[$head findITerm CLK] getNet] getName]
    set tail_leaf [[[$tail findITerm CLK] getNet] getName]
    set leaves {}
    set index 0
    foreach flop [lrange $run 1 end-1] {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $flop [incr index]]
    }
    set ranked {}
    dict for {leaf members} $leaves {
      set rank [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
      if {$leaf eq $head_leaf} {
        set rank -1
      } elseif {$leaf eq $tail_leaf} {
        set rank 1e9
      }
      lappend ranked [list $leaf $rank]
    }
    lappend order $head
    foreach entry [lsort -real -index 1 $ranked] {
      lappend order {*}[lmap member [dict get $leaves [lindex $entry 0]] {lindex $member 0}]
    }
    lappend order $tail
  }

  # Count the links on one leaf net, before and after
  foreach {list_name counter} {flops before order after} {
    set previous_leaf ""
    foreach flop [set $list_name] {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$leaf eq $previous_leaf} {
        incr $counter
      }
      set previous_leaf $leaf
    }
  }

  # Link the flops in the new order
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    set output_net [[$previous findITerm QN] getNet]
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block "[$previous getName]_scan"]
      [$previous findITerm QN] connect $output_net
    }
    [[lindex $order $index] findITerm SI] connect $output_net
  }
}
puts "Scan links on one leaf net: $before before, $after after ordering by leaf"
