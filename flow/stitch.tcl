# Scan chain stitching
set block [ord::get_db_block]

# Collect the scan flops with their placed centers
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $scan_twins]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "only $flop_count scan flops for $scan_chain_count chains"
}

# Cut the chains into vertical stripes of equal count
# Each chain climbs the west half of its stripe and comes down the east half, so that it starts and ends near its pins.
set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set climbing [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set falling [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  set order [lmap entry [concat $climbing $falling] {lindex $entry 0}]

  # Feed the first flop from its scan input
  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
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
  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $tail_net

  # Rename the tie net that carried the port's name
  # The RTL ties the scan outputs low, so the tie cell's net kept the port's name and would short the port in a netlist.
  if {$old_net ne "NULL" && [$old_net getName] eq [$scan_out getName]} {
    $old_net rename "scan_tie_low_$chain"
  }
  puts "Chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [$tail getName]"
}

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
