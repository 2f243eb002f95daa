# Spare cells
# Sourced by place.tcl after global placement and stitching, so that no spare flop joins a chain.

# Find the regions of standard cells between the macros
# The regions are the open south half under the SRAMs, the channel between each pair of neighbouring SRAMs (the
# stripes of the reference banks and the ends of the current and line buffers), the room under a short SRAM, and the
# edge strips east and west of the outer SRAMs. A channel narrower than spare_channel_min is left to its neighbours.
proc spare_regions {} {
  global macro_halo spare_channel_min
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  lassign $core_box cx0 cy0 cx1 cy1
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {![llength $macros]} {
    error "spares: no macros to plan the spare regions from"
  }
  set macros [lsort -real -index 0 $macros]
  set bottom [tcl::mathfunc::min {*}[lmap box $macros {lindex $box 1}]]

  # South half, under every SRAM
  set regions [list [list south $cx0 $cy0 $cx1 [expr {$bottom - $macro_halo}]]]

  # Channels between neighbours, and edge strips
  set edges [concat [list [list $cx0 $cy0 $cx0 $cy1]] $macros [list [list $cx1 $cy0 $cx1 $cy1]]]
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    lassign [lindex $edges $i] -> wy0 wx1 wy1
    lassign [lindex $edges [expr {$i + 1}]] ex0 ey0
    set x0 [expr {$wx1 + ($i > 0 ? $macro_halo : 0)}]
    set x1 [expr {$ex0 - ($i < [llength $edges] - 2 ? $macro_halo : 0)}]
    if {$x1 - $x0 >= $spare_channel_min} {
      lappend regions [list channel$i $x0 [expr {$bottom - $macro_halo}] $x1 $cy1]
    }
  }

  # Room under a short SRAM
  foreach box $macros {
    lassign $box x0 y0 x1
    if {$y0 - $bottom > 2 * $macro_halo + $spare_channel_min} {
      lappend regions [list under[format %.0f $x0] [expr {max($x0 - $macro_halo, $cx0)}] $bottom \
        [expr {min($x1 + $macro_halo, $cx1)}] [expr {$y0 - $macro_halo}]]
    }
  }
  return $regions
}

# Give each region a lattice of group centres at most spare_pitch apart
proc spare_sites {regions} {
  global spare_pitch
  set sites {}
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set nx [expr {max(1, int(ceil(($x1 - $x0) / $spare_pitch)))}]
    set ny [expr {max(1, int(ceil(($y1 - $y0) / $spare_pitch)))}]
    for {set i 0} {$i < $nx} {incr i} {
      for {set j 0} {$j < $ny} {incr j} {
        lappend sites [list $name [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $nx}] [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $ny}]]
      }
    }
  }
  return $sites
}

# Create one cell, placed near a point for the legalizer to finish
proc spare_cell {name master x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "spares: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Tie every input of a cell to a net
proc spare_tie {inst net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $net
    }
  }
}

# Build a group: its cells in short rows from the centre, each tie cell serving one part of the inputs
# A spare flop's clock, data, scan input and scan enable are tied low too. Clocked from the tree it would load a leaf
# and burn clock power with nothing to hold; a fix that uses it moves its clock pin to the nearest leaf net on metal.
proc spare_group {index x y} {
  global spare_mix spare_tie_cell spare_row_length row_height
  lassign $spare_tie_cell tie_master tie_pin
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set prefix [format "spare_%02d" $index]
  set insts {}
  set nets {}
  set offset 0.0
  set row 0
  set part 0
  foreach part_cells $spare_mix {
    set tie [spare_cell ${prefix}_tie$part $tie_master [expr {$x + $offset}] [expr {$y + $row * $row_height}]]
    set net [odb::dbNet_create $block ${prefix}_lo$part]
    [$tie findITerm $tie_pin] connect $net
    lappend insts $tie
    lappend nets $net
    set offset [expr {$offset + [[$tie getMaster] getWidth] / double($dbu)}]
    set k 0
    foreach master $part_cells {
      set inst [spare_cell ${prefix}_${part}_[incr k] $master [expr {$x + $offset}] [expr {$y + $row * $row_height}]]
      spare_tie $inst $net
      lappend insts $inst
      set offset [expr {$offset + [[$inst getMaster] getWidth] / double($dbu)}]
      if {$offset > $spare_row_length} {
        set offset 0.0
        incr row
      }
    }
    incr part
  }
  return [list $insts $nets]
}

# Place the groups
set spare_regions [spare_regions]
set spare_insts {}
set spare_nets {}
set index 0
foreach site [spare_sites $spare_regions] {
  lassign $site region x y
  lassign [spare_group $index $x $y] insts nets
  lappend spare_insts {*}$insts
  lappend spare_nets {*}$nets
  incr index
}

# Connect the supplies, then keep every repair away from the spares
# global_connect skips a cell marked do-not-touch, so it comes first.
global_connect
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
set spare_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst $spare_insts {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spares: %d groups, %d cells, %.1f um2, in %d regions" $index [llength $spare_insts] $spare_area \
  [llength $spare_regions]]
foreach region $spare_regions {
  puts [format "spares: region %-12s %7.1f %7.1f %7.1f %7.1f" {*}$region]
}
