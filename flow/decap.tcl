# Decoupling cells

# Decap masters and their nominal values
# The kit's Liberty has no DECAP cells, so no tool knows their capacitance. Each master is given its area in um2 as a
# nominal value, and every decap target below is an area, not a capacitance.
set decap_masters {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
set decap_clock_masters {DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}

# Decap placement limits, in um and shares of the whitespace
# Every clock buffer and clock gate gets its own decap within the reach, measured between the edges of the two cell
# boxes. The SRAM pass takes its share of the whitespace within its reach of a macro's halo. Only clock decaps go
# into the band along the core edge, where the port buffers and registers sit. All passes together stop at the
# whitespace share, and at least half of every region's whitespace stays free for the legalization after repair.
set decap_clock_reach 5.0
set decap_sram_reach 5.0
set decap_sram_share 0.4
set decap_edge_reserve 8.0
set decap_whitespace_share 0.3
set decap_whitespace_limit 0.5

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_pitch [$site getHeight]
set halo [ord::microns_to_dbu $macro_halo]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  error "decap: no macros in the block"
}

# Convert an area in database units to um2
proc area_um2 {area} {
  set microns [ord::microns_to_dbu 1.0]
  return [expr {$area / double($microns) / $microns}]
}

# Index the row segments by their lower edge
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Collect the spans that instances take in each row
# Each span is {x_min x_max name}. Macros count with their halo and hard blockages as instances. Instances whose
# master matches the skip pattern are left out.
proc row_spans {{skip_pattern ""}} {
  global block rows_at row_pitch core halo
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "NONE" || ($skip_pattern ne "" && [regexp $skip_pattern [$master getName]])} {
      continue
    }
    set box [$inst getBBox]
    set margin [expr {[$master isBlock] ? $halo : 0}]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [$inst getName]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage]
    }
  }
  set spans {}
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max name
    set first [expr {int(floor(($y_min - [$core yMin]) / double($row_pitch)))}]
    set last [expr {int(ceil(($y_max - [$core yMin]) / double($row_pitch))) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      set y [expr {[$core yMin] + $index * $row_pitch}]
      if {[dict exists $rows_at $y]} {
        dict lappend spans $y [list $x_min $x_max $name]
      }
    }
  }
  return $spans
}

# Find the free gaps of every row segment
# Each gap is {y x_min x_max pad_left pad_right orient}. A pad flag is set where an instance, not a row end, bounds
# the gap.
proc free_gaps {{skip_pattern ""}} {
  global rows_at
  set spans [row_spans $skip_pattern]
  set gaps {}
  dict for {y segments} $rows_at {
    set taken [expr {[dict exists $spans $y] ? [lsort -integer -index 0 [dict get $spans $y]] : {}}]
    foreach segment $segments {
      lassign $segment row_min row_max orient
      set x $row_min
      set pad_left 0
      foreach span $taken {
        lassign $span span_min span_max
        if {$span_max <= $x || $span_min >= $row_max} {
          continue
        }
        if {$span_min > $x} {
          lappend gaps [list $y $x $span_min $pad_left 1 $orient]
        }
        set x [expr {max($x, $span_max)}]
        set pad_left 1
      }
      if {$x < $row_max} {
        lappend gaps [list $y $x $row_max $pad_left 0 $orient]
      }
    }
  }
  return $gaps
}

# Give the parts of a gap that lie in the allowed boxes, one site clear of the instances that bound it
proc open_spans {gap allowed} {
  global site_width row_pitch
  lassign $gap y gap_min gap_max pad_left pad_right
  set low [expr {$gap_min + $pad_left * $site_width}]
  set high [expr {$gap_max - $pad_right * $site_width}]
  set open {}
  foreach box $allowed {
    lassign $box x_min y_min x_max y_max
    if {$y >= $y_min && $y + $row_pitch <= $y_max && max($low, $x_min) < min($high, $x_max)} {
      lappend open [list [expr {max($low, $x_min)}] [expr {min($high, $x_max)}]]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $open] {
    lassign $span span_min span_max
    if {[llength $merged] && $span_min <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $span_max)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# Name the stripes of the floorplan
# Below the lowest macro halo lies the open south band. Above it the block is cut into stripes at the macro edges,
# named by the wrappers, and each macro's own stripe holds the rows below that macro.
set band_y [tcl::mathfunc::min {*}[lmap macro $macros {expr {[[$macro getBBox] yMin] - $halo}}]]
set stripes {}
set x [$core xMin]
set west_name "core west edge"
foreach macro [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  set box [$macro getBBox]
  set name [regsub {\.u_macro$} [$macro getName] ""]
  lappend stripes [list "$west_name to $name" $x [$box xMin]]
  lappend stripes [list "below $name" [$box xMin] [$box xMax]]
  set x [$box xMax]
  set west_name $name
}
lappend stripes [list "$west_name to core east edge" $x [$core xMax]]

# Fold stripes narrower than a halo into their west neighbour
set merged {}
foreach stripe $stripes {
  lassign $stripe name x_min x_max
  if {$x_max - $x_min >= $halo} {
    lappend merged $stripe
  } elseif {[llength $merged]} {
    lset merged end 2 $x_max
  }
}
lset merged 0 1 [$core xMin]
lset merged end 2 [$core xMax]
set stripes $merged

# Name the region of a point
proc region_of {x y} {
  global band_y stripes
  if {$y < $band_y} {
    return "south band"
  }
  foreach stripe $stripes {
    lassign $stripe name stripe_min stripe_max
    if {$x >= $stripe_min && $x < $stripe_max} {
      return $name
    }
  }
  return [lindex $stripes end 0]
}

# Measure the whitespace by region before any decap
# A gap is split at the stripe edges. Decaps and fillers count as whitespace.
set whitespace {}
foreach gap [free_gaps {^(DECAP|FILLER)}] {
  lassign $gap y gap_min gap_max
  if {$y < $band_y} {
    dict incr whitespace "south band" [expr {($gap_max - $gap_min) * $row_pitch}]
    continue
  }
  foreach stripe $stripes {
    lassign $stripe name stripe_min stripe_max
    set length [expr {min($gap_max, $stripe_max) - max($gap_min, $stripe_min)}]
    if {$length > 0} {
      dict incr whitespace $name [expr {$length * $row_pitch}]
    }
  }
}
set whitespace_total [tcl::mathop::+ 0 {*}[dict values $whitespace]]
if {$whitespace_total <= 0} {
  error "decap: no whitespace in the rows"
}
puts [format "decap: %.0f um2 of whitespace" [area_um2 $whitespace_total]]

# Find the clock buffers and clock gates from the clock port
# The walk passes buffers, inverters and clock gates and stops at registers and SRAMs. Any other cell on a clock net
# is a fault of the tree.
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "decap: no net on clock port $clock_port"
}
set clock_cells {}
set pending [list [$port getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* $master_name])} {
      continue
    }
    if {![regexp {^(ICG|BUF|INV|CKINV)} $master_name]} {
      error "decap: [$inst getName] ($master_name) sits on clock net [$net getName]"
    }
    if {[dict exists $clock_cells [$inst getName]]} {
      continue
    }
    dict set clock_cells [$inst getName] $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
if {![dict size $clock_cells]} {
  error "decap: no clock buffers or clock gates on $clock_port"
}
puts "decap: [dict size $clock_cells] clock buffers and clock gates"

# Plan a decap beside every clock cell
# Each takes the nearest gap in reach with room for the smallest master and a site of padding next to an instance,
# and there the largest master that fits, as close to the clock cell as the gap allows.
# Decaps are planned as {name master x y orient} and created at the end, because the decap class is a filler class
# and insert_decap refuses a block that holds one.
set decaps {}
set gaps_at {}
foreach gap [free_gaps] {
  dict lappend gaps_at [lindex $gap 0] $gap
}
set reach [ord::microns_to_dbu $decap_clock_reach]
set clock_masters [lmap name $decap_clock_masters {[ord::get_db] findMaster $name}]
set whole_core [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set clock_decaps 0
set missed {}
dict for {name cell} $clock_cells {
  set box [$cell getBBox]
  set best ""
  set first [expr {int(floor(([$box yMin] - $reach - [$core yMin]) / double($row_pitch))) - 1}]
  set last [expr {int(ceil(([$box yMax] + $reach - [$core yMin]) / double($row_pitch)))}]
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {[$core yMin] + $index * $row_pitch}]
    if {![dict exists $gaps_at $y]} {
      continue
    }
    set dy [expr {max(0, $y - [$box yMax], [$box yMin] - $y - $row_pitch)}]
    foreach gap [dict get $gaps_at $y] {
      if {[lindex $gap 2] < [$box xMin] - $reach || [lindex $gap 1] > [$box xMax] + $reach} {
        continue
      }
      foreach span [open_spans $gap $whole_core] {
        lassign $span low high
        set low [expr {$low + ($site_width - ($low - [$core xMin]) % $site_width) % $site_width}]
        set high [expr {$high - ($high - [$core xMin]) % $site_width}]
        set fit ""
        foreach master $clock_masters {
          if {[$master getWidth] <= $high - $low} {
            set fit $master
            break
          }
        }
        if {$fit eq ""} {
          continue
        }
        set width [$fit getWidth]
        set x [expr {min(max([$box xMin], $low), $high - $width)}]
        set x [expr {$x - ($x - $low) % $site_width}]
        set dx [expr {max(0, $x - [$box xMax], [$box xMin] - $x - $width)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $gap $fit $x]
        }
      }
    }
  }
  if {$best eq ""} {
    lappend missed $name
    continue
  }

  # Plan the decap and split its gap
  lassign $best distance gap master x
  lassign $gap y gap_min gap_max pad_left pad_right orient
  lappend decaps [list decap_clock_$clock_decaps [$master getName] $x $y $orient]
  incr clock_decaps
  set remaining [lsearch -all -inline -exact -not [dict get $gaps_at $y] $gap]
  set right_min [expr {$x + [$master getWidth]}]
  if {$x > $gap_min} {
    lappend remaining [list $y $gap_min $x $pad_left 1 $orient]
  }
  if {$right_min < $gap_max} {
    lappend remaining [list $y $right_min $gap_max 1 $pad_right $orient]
  }
  dict set gaps_at $y $remaining
}
puts "decap: $clock_decaps clock decaps planned, [llength $missed] clock cells without a gap within $decap_clock_reach um"
foreach name $missed {
  puts "decap: no gap within $decap_clock_reach um of $name"
}

# Set up the drop map of the supply at the slow corner, as the IR report does
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master_name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master_name] / 1000.0}]
  }
}
set_pdnsim_net_voltage -net $supply_net -voltage $slow_voltage
set_pdnsim_net_voltage -net $ground_net -voltage 0

# Give each decap master its area as its nominal value
set decap_values {}
foreach name $decap_masters {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "decap: no master $name"
  }
  lappend decap_values $name [area_um2 [expr {[$master getWidth] * [$master getHeight]}]]
}

# Insert decaps by the drop map within the allowed boxes, up to a target area in um2
# insert_decap fills the gap under each of the worst drop points in turn, from its left end, and names its cells
# DECAP_ and a number. It takes cells that repair left off the site grid for free space, so temporary blockages
# cover every part of a row but the open spans of the gaps, and hold the planned decaps. The new cells join the plan
# and are removed with the blockages, so that the next pass starts without fillers.
# insert_decap uses up the drop map, so each pass analyzes the grid again.
proc insert_by_drop {allowed target prefix} {
  global block rows_at row_pitch decap_values supply_net decaps
  set blockages {}
  foreach decap $decaps {
    lassign $decap name master_name x y
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    lappend blockages [odb::dbBlockage_create $block $x $y [expr {$x + $width}] [expr {$y + $row_pitch}]]
  }
  set open_at {}
  foreach gap [free_gaps] {
    foreach span [open_spans $gap $allowed] {
      dict lappend open_at [lindex $gap 0] $span
    }
  }
  dict for {y segments} $rows_at {
    set spans [expr {[dict exists $open_at $y] ? [lsort -integer -index 0 [dict get $open_at $y]] : {}}]
    foreach segment $segments {
      lassign $segment row_min row_max
      set x $row_min
      foreach span $spans {
        lassign $span span_min span_max
        if {$span_max <= $row_min || $span_min >= $row_max} {
          continue
        }
        if {$span_min > $x} {
          lappend blockages [odb::dbBlockage_create $block $x $y $span_min [expr {$y + $row_pitch}]]
        }
        set x $span_max
      }
      if {$x < $row_max} {
        lappend blockages [odb::dbBlockage_create $block $x $y $row_max [expr {$y + $row_pitch}]]
      }
    }
  }
  set failed [catch {
    analyze_power_grid -net $supply_net -corner slow -source_type FULL
    insert_decap -target_cap $target -cells $decap_values -net $supply_net
  } message]
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  if {$failed} {
    error $message
  }

  # Move the new cells into the plan, in the order of their drop
  set new {}
  foreach inst [$block getInsts] {
    if {[regexp {^DECAP_([0-9]+)$} [$inst getName]]} {
      lappend new [list [string range [$inst getName] 6 end] $inst]
    }
  }
  set count 0
  set area 0
  foreach entry [lsort -integer -index 0 $new] {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set box [$inst getBBox]
    lappend decaps [list ${prefix}_$count [$master getName] [$box xMin] [$box yMin] [$inst getOrient]]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    incr count
    odb::dbInst_destroy $inst
  }
  return [list $count $area]
}

# Fill beside the SRAMs
# The SRAMs' M4 supply pins run across the whole macro, so each macro's boxes reach past its halo on every side.
set inner_core [list [expr {[$core xMin] + [ord::microns_to_dbu $decap_edge_reserve]}] \
  [expr {[$core yMin] + [ord::microns_to_dbu $decap_edge_reserve]}] \
  [expr {[$core xMax] - [ord::microns_to_dbu $decap_edge_reserve]}] \
  [expr {[$core yMax] - [ord::microns_to_dbu $decap_edge_reserve]}]]
set sram_reach [expr {$halo + [ord::microns_to_dbu $decap_sram_reach]}]
set sram_boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend sram_boxes [list [expr {max([$box xMin] - $sram_reach, [lindex $inner_core 0])}] \
    [expr {max([$box yMin] - $sram_reach, [lindex $inner_core 1])}] \
    [expr {min([$box xMax] + $sram_reach, [lindex $inner_core 2])}] \
    [expr {min([$box yMax] + $sram_reach, [lindex $inner_core 3])}]]
}
set sram_free 0
foreach gap [free_gaps] {
  foreach span [open_spans $gap $sram_boxes] {
    set sram_free [expr {$sram_free + ([lindex $span 1] - [lindex $span 0]) * $row_pitch}]
  }
}
set sram_target [area_um2 [expr {$decap_sram_share * $sram_free}]]
lassign [insert_by_drop $sram_boxes $sram_target decap_sram] sram_decaps sram_area
puts [format "decap: %d decaps of %.1f um2 beside the SRAMs, for a target of %.1f um2" $sram_decaps \
  [area_um2 $sram_area] $sram_target]

# Fill under the worst drop elsewhere, up to the whitespace share
set placed_area 0
foreach decap $decaps {
  set master [[ord::get_db] findMaster [lindex $decap 1]]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight]}]
}
set logic_target [area_um2 [expr {$decap_whitespace_share * $whitespace_total - $placed_area}]]
if {$logic_target > 0} {
  lassign [insert_by_drop [list $inner_core] $logic_target decap_logic] logic_decaps logic_area
  puts [format "decap: %d decaps of %.1f um2 by the drop map, for a target of %.1f um2" $logic_decaps \
    [area_um2 $logic_area] $logic_target]
}

# Trim any region past the whitespace limit
# A pass lists its decaps from the worst drop down, so a region gives back its last ones first.
set region_area {}
foreach decap $decaps {
  lassign $decap name master_name x y
  set master [[ord::get_db] findMaster $master_name]
  set region [region_of [expr {$x + [$master getWidth] / 2}] $y]
  dict incr region_area $region [expr {[$master getWidth] * [$master getHeight]}]
}
set trimmed 0
for {set index [expr {[llength $decaps] - 1}]} {$index >= 0} {incr index -1} {
  lassign [lindex $decaps $index] name master_name x y
  set master [[ord::get_db] findMaster $master_name]
  set region [region_of [expr {$x + [$master getWidth] / 2}] $y]
  set limit [expr {$decap_whitespace_limit * [dict get $whitespace $region]}]
  if {[string match decap_clock_* $name] || [dict get $region_area $region] <= $limit} {
    continue
  }
  dict incr region_area $region [expr {-[$master getWidth] * [$master getHeight]}]
  set decaps [lreplace $decaps $index $index]
  incr trimmed
}
puts "decap: $trimmed decaps trimmed from regions past [expr {round(100 * $decap_whitespace_limit)}]% of their whitespace"

# Create the planned decaps, fixed
foreach decap $decaps {
  lassign $decap name master_name x y orient
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Connect the decaps to the supplies, then keep them from repair
# global_connect skips instances marked do not touch, so the mark comes last.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  if {![string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  foreach {pin net} [list VDD $supply_net VSS $ground_net] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "decap: $unconnected decap supply pins are not on their nets"
}
foreach decap $decaps {
  [$block findInst [lindex $decap 0]] setDoNotTouch 1
}

# Refuse a decap that overlaps another instance or leaves its row
# Other cells may still overlap each other here, because the legalizer runs after this step.
set overlaps 0
dict for {y spans} [row_spans] {
  set covered_max ""
  set covered_name ""
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span span_min span_max name
    set decap_involved [expr {[string match decap_* $name] || [string match decap_* $covered_name]}]
    if {$covered_max ne "" && $span_min < $covered_max && $decap_involved} {
      puts "decap: $name overlaps $covered_name"
      incr overlaps
    }
    if {$covered_max eq "" || $span_max > $covered_max} {
      set covered_max $span_max
      set covered_name $name
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set inside 0
  foreach segment [expr {[dict exists $rows_at [$box yMin]] ? [dict get $rows_at [$box yMin]] : {}}] {
    lassign $segment row_min row_max
    if {[$box xMin] >= $row_min && [$box xMax] <= $row_max && ([$box xMin] - $row_min) % $site_width == 0} {
      set inside 1
    }
  }
  if {!$inside} {
    puts "decap: [$inst getName] is off its row or site"
    incr overlaps
  }
}
if {$overlaps} {
  error "decap: $overlaps decaps are placed illegally"
}

# Summarize by region
set total_count 0
set total_area 0
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DECAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set name [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  dict incr counts $name
  dict incr areas $name $area
  incr total_count
  incr total_area $area
}
set share [expr {100.0 * $total_area / $whitespace_total}]
puts [format "decap: %d cells, %.1f um2, %.1f%% of whitespace" $total_count [area_um2 $total_area] $share]
puts [format "decap: %d clock, %d SRAM and %d drop-map decaps" [llength [lsearch -all $decaps decap_clock_*]] \
  [llength [lsearch -all $decaps decap_sram_*]] [llength [lsearch -all $decaps decap_logic_*]]]
dict for {name free} $whitespace {
  set area [expr {[dict exists $areas $name] ? [dict get $areas $name] : 0}]
  puts [format "decap:   %-28s %5d cells, %6.1f um2, %5.1f%% of %7.1f um2" $name \
    [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}] [area_um2 $area] \
    [expr {100.0 * $area / $free}] [area_um2 $free]]
}
if {$share > 100.0 * $decap_whitespace_limit} {
  error [format "decap: decaps take %.1f%% of the whitespace, over the limit of %.0f%%" $share \
    [expr {100.0 * $decap_whitespace_limit}]]
}
