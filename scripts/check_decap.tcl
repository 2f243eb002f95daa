# Decaps beside the clock tree
source scripts/open_design.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/ime/final.odb"}]

# Every clock buffer and clock gate needs a decap this close, between the edges of the two cell boxes
# Decaps may take at most this share of the whitespace, which counts the rows not taken by cells with a function or by
# taps.
set clock_reach 5.0
set whitespace_limit 0.5

# Print a progress or result line
proc say {line} {
  puts "check_decap: $line"
}

# Measure the gap between two boxes in um
proc box_distance {first second} {
  lassign $first x_min y_min x_max y_max
  lassign $second other_x_min other_y_min other_x_max other_y_max
  set dx [expr {max(0, $other_x_min - $x_max, $x_min - $other_x_max)}]
  set dy [expr {max(0, $other_y_min - $y_max, $y_min - $other_y_max)}]
  return [expr {hypot($dx, $dy) / [ord::microns_to_dbu 1.0]}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc run_check {} {
  global database clock_port clock_reach whitespace_limit macro_halo
  say "reading $database"
  set block [open_design $database]
  set passed 1

  # Walk the clock tree from the port through buffers, inverters and clock gates
  set port [$block findBTerm $clock_port]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on clock port $clock_port"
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
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        continue
      }
      if {![regexp {^(ICG|BUF|INV|CKINV)} [$master getName]]} {
        error "[$inst getName] ([$master getName]) sits on clock net [$net getName]"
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
  set gates [llength [lsearch -all [lmap inst [dict values $clock_cells] {[$inst getMaster] getName}] ICG*]]
  if {![dict size $clock_cells] || !$gates} {
    error "found [dict size $clock_cells] clock cells and $gates clock gates from $clock_port"
  }
  say "[dict size $clock_cells] clock cells from $clock_port, $gates of them clock gates"

  # Bin the decaps by the reach
  set bin [ord::microns_to_dbu $clock_reach]
  set bins {}
  set decaps {}
  foreach inst [$block getInsts] {
    if {![string match DECAP* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
      error "decap [$inst getName] is not placed"
    }
    lappend decaps $inst
    set box [box_of $inst]
    dict lappend bins "[expr {[lindex $box 0] / $bin}] [expr {[lindex $box 1] / $bin}]" $box
  }
  if {![llength $decaps]} {
    error "no decap cells in the block"
  }

  # Find the nearest decap of every clock cell
  set covered 0
  set worst 0.0
  dict for {name inst} $clock_cells {
    set box [box_of $inst]
    set nearest ""
    set column [expr {[lindex $box 0] / $bin}]
    set row [expr {[lindex $box 1] / $bin}]
    for {set x [expr {$column - 2}]} {$x <= $column + 2} {incr x} {
      for {set y [expr {$row - 2}]} {$y <= $row + 2} {incr y} {
        if {![dict exists $bins "$x $y"]} {
          continue
        }
        foreach decap_box [dict get $bins "$x $y"] {
          set distance [box_distance $box $decap_box]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
    }
    if {$nearest ne "" && $nearest <= $clock_reach} {
      incr covered
      set worst [expr {max($worst, $nearest)}]
    } else {
      say "no decap within $clock_reach um of $name ([[$inst getMaster] getName])"
      set passed 0
    }
  }
  say [format "%d of %d clock cells have a decap within %.1f um, the farthest of them at %.2f um" $covered \
    [dict size $clock_cells] $clock_reach $worst]

  # Cut the floorplan into the south band and stripes at the macro edges
  # Each macro's stripe holds the rows below it, and a stripe narrower than a halo joins its west neighbour.
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu $macro_halo]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [concat [box_of $inst] [regsub {\.u_macro$} [$inst getName] ""]]
    }
  }
  if {![llength $macros]} {
    error "no macros in the block"
  }
  set band_y [expr {[tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]] - $halo}]
  set edges [list [$core xMin] "core west edge"]
  foreach macro [lsort -integer -index 0 $macros] {
    lassign $macro x_min y_min x_max y_max name
    lappend edges $x_min $name $x_max $name
  }
  lappend edges [$core xMax] "core east edge"
  set stripes {}
  foreach {x_min west} [lrange $edges 0 end-2] {x_max east} [lrange $edges 2 end] {
    set name [expr {$west eq $east ? "below $west" : "$west to $east"}]
    if {$x_max - $x_min >= $halo} {
      lappend stripes [list $name $x_min $x_max]
    } elseif {[llength $stripes]} {
      lset stripes end 2 $x_max
    }
  }
  lset stripes 0 1 [$core xMin]
  lset stripes end 2 [$core xMax]

  # Sum row area, cell area and decap area by region
  # A row is split at the stripe edges, and a cell counts in the region of its centre.
  set totals {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    if {[$box yMin] < $band_y} {
      dict incr totals "south band rows" $row_area
      continue
    }
    foreach stripe $stripes {
      lassign $stripe name x_min x_max
      set length [expr {min([$box xMax], $x_max) - max([$box xMin], $x_min)}]
      if {$length > 0} {
        dict incr totals "$name rows" [expr {$length * ([$box yMax] - [$box yMin])}]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set name "south band"
    if {[$box yMin] >= $band_y} {
      foreach stripe $stripes {
        if {$x >= [lindex $stripe 1] && $x < [lindex $stripe 2]} {
          set name [lindex $stripe 0]
        }
      }
    }
    set kind [expr {[string match DECAP* [$master getName]] ? "decaps" : "cells"}]
    dict incr totals "$name $kind" [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    if {$kind eq "decaps"} {
      dict incr totals "$name count"
    }
  }

  # Report the decaps by region
  set microns [ord::microns_to_dbu 1.0]
  set scale [expr {double($microns) * $microns}]
  set all_whitespace 0
  set all_decaps 0
  foreach name [concat [list "south band"] [lmap stripe $stripes {lindex $stripe 0}]] {
    set row_area [expr {[dict exists $totals "$name rows"] ? [dict get $totals "$name rows"] : 0}]
    if {!$row_area} {
      continue
    }
    set cell_area [expr {[dict exists $totals "$name cells"] ? [dict get $totals "$name cells"] : 0}]
    set decap_area [expr {[dict exists $totals "$name decaps"] ? [dict get $totals "$name decaps"] : 0}]
    set count [expr {[dict exists $totals "$name count"] ? [dict get $totals "$name count"] : 0}]
    set whitespace [expr {$row_area - $cell_area}]
    incr all_whitespace $whitespace
    incr all_decaps $decap_area
    say [format "  %-28s %5d decaps, %6.1f um2, %5.1f%% of %7.1f um2 whitespace" $name $count \
      [expr {$decap_area / $scale}] [expr {$whitespace > 0 ? 100.0 * $decap_area / $whitespace : 0.0}] \
      [expr {$whitespace / $scale}]]
  }
  if {$all_whitespace <= 0} {
    error "no whitespace in the rows"
  }
  set share [expr {100.0 * $all_decaps / $all_whitespace}]
  say [format "%d decaps, %.1f um2, %.1f%% of %.1f um2 whitespace, limit %.0f%%" [llength $decaps] \
    [expr {$all_decaps / $scale}] $share [expr {$all_whitespace / $scale}] [expr {100.0 * $whitespace_limit}]]
  if {$share > 100.0 * $whitespace_limit} {
    set passed 0
  }
  return [list $passed [format "%d of %d clock cells within %.1f um of a decap, decaps %.1f%% of the whitespace" \
    $covered [dict size $clock_cells] $clock_reach $share]]
}

if {[catch run_check result]} {
  say "FAIL, could not run: $result"
  exit 1
}
lassign $result passed figure
say "[expr {$passed ? "PASS" : "FAIL"}], $figure"
exit [expr {!$passed}]
