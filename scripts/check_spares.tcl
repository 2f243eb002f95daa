# Spare cell groups
source scripts/open_design.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/ime/final.odb"}]
set reach_limit 30.0
set share_limits {1.0 3.0}

# A metal-only ECO is checked against its released database, and its reach is reported instead of held
set eco_start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : ""}]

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

# List the outputs of a spare cell that have a net, each as its pin and net
# A tie cell always drives its net, so it counts only when that net reaches a cell other than a spare.
proc spare_outputs {inst} {
  global spare_tie_cell spare_prefix
  set is_tie [expr {[[$inst getMaster] getName] eq [lindex $spare_tie_cell 0]}]
  set outputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    if {$is_tie && ![llength [$net getBTerms]]} {
      set loads [lmap other [$net getITerms] {
        if {[regexp "^${spare_prefix}\\d+_" [[$other getInst] getName]]} continue
        set other
      }]
      if {![llength $loads]} {
        continue
      }
    }
    lappend outputs [list [$mterm getName] $net]
  }
  return $outputs
}

# Find the inputs of a used spare left open or tied, and its outputs left open
proc used_spare_faults {inst} {
  global spare_tie_cell spare_prefix
  set tie_master [lindex $spare_tie_cell 0]
  set faults {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[string tolower [$mterm getIoType]] [$mterm getName] is open"
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set tied [regexp "^${spare_prefix}\\d+_lo\\d+\$" [$net getName]]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $tie_master} {
          set tied 1
        }
      }
      if {$tied} {
        lappend faults "input [$mterm getName] is still tied on [$net getName]"
      }
    } elseif {[llength [$net getITerms]] < 2 && ![llength [$net getBTerms]]} {
      lappend faults "output [$mterm getName] on [$net getName] is open"
    }
  }
  return $faults
}

proc run_check {} {
  global database eco_start reach_limit share_limits spare_prefix
  if {$eco_start ne ""} {
    if {![file exists $eco_start]} {
      error "no start database $eco_start"
    }
    puts "check_spares: ECO database $database, start database $eco_start"
  }
  set block [open_design $database]
  set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

  # Sort the cells into spare groups and the design's own cells
  set groups {}
  set own {}
  set cell_area 0.0
  set spare_area 0.0
  set spare_cells 0
  set used {}
  set unused_area 0.0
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
      if {$eco_start ne "" && [llength [set outputs [spare_outputs $inst]]]} {
        dict lappend used $group [list $inst $outputs]
        foreach fault [used_spare_faults $inst] {
          lappend faults "[$inst getName]: $fault"
        }
        continue
      }
      set unused_area [expr {$unused_area + $area}]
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
  # After an ECO only a whole group, none of whose cells is used, counts for the reach.
  set needs [group_needs]
  set complete 0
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
    incr complete
    if {[dict exists $used $group]} {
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
  if {!$complete} {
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
  if {$eco_start ne ""} {

    # Compare every spare cell with the start database
    # A metal-only ECO adds, removes, moves and resizes no cell, the spares included.
    puts "check_spares: reading the start database"
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $eco_start
    set start_block [[$start_db getChip] getBlock]
    set start_cells 0
    set start_used 0
    foreach start [$start_block getInsts] {
      if {![regexp "^${spare_prefix}\\d+_" [$start getName]]} {
        continue
      }
      incr start_cells
      if {[llength [spare_outputs $start]]} {
        incr start_used
      }
      if {[$block findInst [$start getName]] eq "NULL"} {
        lappend faults "[$start getName]: removed"
      }
    }
    puts "check_spares: start database has $start_cells spare cells, $start_used of them used"
    puts "check_spares: comparing $spare_cells spare cells with the start database"
    dict for {group insts} $groups {
      foreach inst $insts {
        set start [$start_block findInst [$inst getName]]
        if {$start eq "NULL"} {
          lappend faults "[$inst getName]: not in the start database"
          continue
        }
        set master [[$inst getMaster] getName]
        set start_master [[$start getMaster] getName]
        if {$master ne $start_master} {
          lappend faults "[$inst getName]: resized to $master from $start_master"
        }
        lassign [$inst getLocation] x y
        lassign [$start getLocation] start_x start_y
        if {$x != $start_x || $y != $start_y || [$inst getOrient] ne [$start getOrient]} {
          lappend faults [format "%s: moved to (%.3f, %.3f) %s from (%.3f, %.3f) %s" [$inst getName] \
            [expr {$x / $microns}] [expr {$y / $microns}] [$inst getOrient] \
            [expr {$start_x / $microns}] [expr {$start_y / $microns}] [$start getOrient]]
        }
      }
    }

    # List the used spares by group
    set used_cells 0
    foreach group [lsort [dict keys $used]] {
      set entries [dict get $used $group]
      puts "check_spares: group $group, [llength $entries] of [llength [dict get $groups $group]] cells used"
      foreach entry $entries {
        lassign $entry inst outputs
        set drives [lmap output $outputs {
          lassign $output pin net
          set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
          format "%s drives %s, %d %s" $pin [$net getName] $loads [expr {$loads == 1 ? "load" : "loads"}]
        }]
        puts [format "check_spares:   %-16s %-22s %s" [$inst getName] [[$inst getMaster] getName] [join $drives "; "]]
        incr used_cells
      }
    }

    # Report the reach and the area left
    set whole [llength $boxes]
    if {$whole} {
      set reach [format "%.1f um" $farthest]
      puts [format "check_spares: farthest cell from a whole group %.1f um at (%.1f, %.1f), %d of %d groups whole" \
        $farthest {*}$farthest_at $whole [dict size $groups]]
    } else {
      set reach "unbounded"
      puts "check_spares: no whole group remains"
    }
    puts [format "check_spares: %d of %d spare cells unused, %.1f um2 or %.2f%% of %.1f um2 of standard cells" \
      [expr {$spare_cells - $used_cells}] $spare_cells $unused_area [expr {100.0 * $unused_area / $cell_area}] $cell_area]
    puts [format "check_spares: %d of %d groups complete; spares are %.2f%% of standard cells (target %.0f%% to %.0f%%)" \
      $complete [dict size $groups] $share {*}$share_limits]
    foreach fault $faults {
      puts "check_spares: $fault"
    }
    set passed [expr {$complete == [dict size $groups] && ![llength $faults] \
      && $share >= [lindex $share_limits 0] && $share <= [lindex $share_limits 1]}]
    return [list $passed [format "ECO, %d spare cells used in %d groups, %d groups whole, farthest cell %s from a whole group, %.1f um2 unused, %d faults" \
      $used_cells [dict size $used] $whole $reach $unused_area [llength $faults]]]
  }

  puts [format "spare cells: %d groups, %d cells, %.1f um2" [llength $boxes] $spare_cells $spare_area]
  puts [format "check_spares: %d of %d groups complete; spares are %.2f%% of %.1f um2 of standard cells (target %.0f%% to %.0f%%)" \
    $complete [dict size $groups] $share $cell_area {*}$share_limits]
  puts [format "check_spares: farthest cell from a complete group %.1f um at (%.1f, %.1f), limit %.0f um; %d cells beyond" \
    $farthest {*}$farthest_at $reach_limit $beyond]
  foreach fault $faults {
    puts "check_spares: $fault"
  }
  set passed [expr {$beyond == 0 && $complete == [dict size $groups] && ![llength $faults] \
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
