# Spare cell groups
source scripts/open_design.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/ime/final.odb"}]
set reach_limit 30.0
set share_limits {1.0 3.0}

# Count the masters that a complete group holds
proc group_needs {} {
  global spare_mix spare_tie_cell
  set needs {}
  foreach part $spare_mix {
    dict incr needs [lindex $spare_tie_cell 0]
    foreach master $part {
      dict incr needs $master
    }
  }
  return $needs
}

# Tell whether a spare cell keeps its inputs tied low, its outputs open and its do-not-touch mark
proc spare_wiring_fault {inst} {
  global spare_tie_cell
  set tie_master [lindex $spare_tie_cell 0]
  set is_tie [expr {[[$inst getMaster] getName] eq $tie_master}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        return "input [$mterm getName] is open"
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [[[$other getInst] getMaster] getName]
        }
      }
      if {$drivers ne [list $tie_master]} {
        return "input [$mterm getName] is on [$net getName], which is not driven by one tie cell alone"
      }
    } elseif {!$is_tie && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return "output [$mterm getName] drives [$net getName]"
      }
    }
  }
  if {![$inst isDoNotTouch]} {
    return "not marked do-not-touch"
  }
  return ""
}

proc run_check {} {
  global database reach_limit share_limits spare_prefix
  set block [open_design $database]
  set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

  # Sort the cells into spare groups and the design's own cells
  set groups {}
  set own {}
  set cell_area 0.0
  set spare_area 0.0
  set spare_cells 0
  set faults {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $microns / $microns}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> group]} {
      dict lappend groups $group $inst
      set spare_area [expr {$spare_area + $area}]
      incr spare_cells
      set fault [spare_wiring_fault $inst]
      if {$fault ne ""} {
        lappend faults "[$inst getName]: $fault"
      }
    } else {
      set box [$inst getBBox]
      lappend own [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
    }
  }
  if {![llength $own]} {
    error "no standard cells in $database"
  }
  if {![dict size $groups]} {
    error "no spare cells named ${spare_prefix}* in $database"
  }

  # Keep the complete groups, each as the box around its cells
  set needs [group_needs]
  set boxes {}
  dict for {group insts} $groups {
    set have {}
    foreach inst $insts {
      dict incr have [[$inst getMaster] getName]
    }
    set missing {}
    dict for {master count} $needs {
      set found [expr {[dict exists $have $master] ? [dict get $have $master] : 0}]
      if {$found < $count} {
        lappend missing "[expr {$count - $found}] $master"
      }
    }
    if {[llength $missing]} {
      puts "check_spares: group $group is not complete, it lacks [join $missing {, }]"
      continue
    }
    set xs {}
    set ys {}
    foreach inst $insts {
      set box [$inst getBBox]
      lappend xs [expr {[$box xMin] / $microns}] [expr {[$box xMax] / $microns}]
      lappend ys [expr {[$box yMin] / $microns}] [expr {[$box yMax] / $microns}]
    }
    lappend boxes [list $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  if {![llength $boxes]} {
    error "no complete spare group in $database"
  }

  # Find each cell's nearest complete group, measured to the group's farthest corner so that all of it is in reach
  set farthest 0.0
  set farthest_at {}
  set beyond 0
  foreach point $own {
    lassign $point x y
    set best Inf
    foreach box $boxes {
      lassign $box group x0 y0 x1 y1
      set dx [expr {max(abs($x - $x0), abs($x - $x1))}]
      set dy [expr {max(abs($y - $y0), abs($y - $y1))}]
      set reach [expr {hypot($dx, $dy)}]
      if {$reach < $best} {
        set best $reach
      }
    }
    if {$best > $farthest} {
      set farthest $best
      set farthest_at $point
    }
    if {$best > $reach_limit} {
      incr beyond
    }
  }

  # Report and judge
  set share [expr {100.0 * $spare_area / $cell_area}]
  puts [format "spare cells: %d groups, %d cells, %.1f um2" [llength $boxes] $spare_cells $spare_area]
  puts [format "check_spares: %d of %d groups complete; spares are %.2f%% of %.1f um2 of standard cells (target %.0f%% to %.0f%%)" \
    [llength $boxes] [dict size $groups] $share $cell_area {*}$share_limits]
  puts [format "check_spares: farthest cell from a complete group %.1f um at (%.1f, %.1f), limit %.0f um; %d cells beyond" \
    $farthest {*}$farthest_at $reach_limit $beyond]
  foreach fault $faults {
    puts "check_spares: $fault"
  }
  set passed [expr {$beyond == 0 && [llength $boxes] == [dict size $groups] && ![llength $faults] \
    && $share >= [lindex $share_limits 0] && $share <= [lindex $share_limits 1]}]
  return [list $passed [format "%d groups, farthest cell %.1f um, %.2f%% of cell area, %d wiring faults" \
    [llength $boxes] $farthest $share [llength $faults]]]
}

if {[catch run_check result]} {
  puts "check_spares: FAIL, could not run: $result"
  exit 1
}
lassign $result passed figure
puts "check_spares: [expr {$passed ? "PASS" : "FAIL"}], $figure"
exit [expr {!$passed}]
