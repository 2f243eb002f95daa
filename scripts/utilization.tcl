# Core utilization
source scripts/open_design.tcl
set synthesized [expr {[info exists ::env(SYNTHESIZED)] ? $::env(SYNTHESIZED) : "build/ime/1_synth.v"}]
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "build/ime/2_floorplan.odb"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/ime/final.odb"}]
set target_utilization 54.0

# Allow for the core's rounding to whole rows and sites
set tolerance 0.5

# Sum the cell and macro areas of a block
# Taps, fillers and decaps are summed apart, because the target counts cells with function.
proc areas {block microns} {
  set cells 0
  set cell_area 0.0
  set physical_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $microns / $microns}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[physical_only $master]} {
      set physical_area [expr {$physical_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$cells == 0} {
    error "no standard cells in [$block getName]"
  }
  return [list $cells $cell_area $macro_area $physical_area]
}

# Count the cells of a block by kind: functional, spare, decap, tap and filler
proc cell_kinds {block microns} {
  global spare_prefix
  set kinds {}
  foreach kind {functional spare decap tap filler} {
    dict set kinds $kind {0 0.0}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[string match ${spare_prefix}* [$inst getName]]} {
      set kind spare
    } elseif {[string match DECAP* $name]} {
      set kind decap
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[string match FILLER* $name]} {
      set kind filler
    } elseif {[physical_only $master]} {
      error "[$inst getName] ($name) has no function and is of no known physical kind"
    } else {
      set kind functional
    }
    lassign [dict get $kinds $kind] count area
    dict set kinds $kind [list [incr count] [expr {$area + [$master getWidth] * [$master getHeight] / $microns / $microns}]]
  }
  return $kinds
}

# Measure a database
# Each database is read on its own, so that two can be compared in one session.
proc measure {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set microns [expr {double([[$db getTech] getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set width [expr {[$core dx] / $microns}]
  set height [expr {[$core dy] / $microns}]
  if {$width <= 0 || $height <= 0} {
    error "$path has no core"
  }
  lassign [areas $block $microns] cells cell_area macro_area physical_area
  set kinds [cell_kinds $block $microns]
  set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  odb::dbDatabase_destroy $db
  return [list $width $height $box $cells $cell_area $macro_area $physical_area $kinds]
}

proc run_check {} {
  global synthesized floorplan database target_utilization tolerance
  set passed 1

  # Judge the starting utilization
  # The specification counts the synthesized netlist's cells, before the floorplan removes its buffers.
  lassign [measure $floorplan] width height start_core
  set core_area [expr {$width * $height}]
  set block [open_design $synthesized]
  lassign [areas $block [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]] cells cell_area macro_area
  set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "utilization: floorplan core %.2f x %.2f um from %s" $width $height $floorplan]
  puts [format "utilization: %s: %d cells %.0f um2, macros %.0f um2" $synthesized $cells $cell_area $macro_area]
  puts [format "utilization: starting %.2f%%, target %.1f%% within %.1f" $start $target_utilization $tolerance]
  if {abs($start - $target_utilization) > $tolerance} {
    set passed 0
  }

  # Report the routed utilization on the same core
  lassign [measure $database] width height final_core cells cell_area macro_area physical_area kinds
  puts "utilization: [file tail $database] cells by kind: [join [lmap {kind figures} $kinds {format "%s %d (%.1f um2)" $kind {*}$figures}] {, }]"
  set core_area [expr {$width * $height}]
  set final [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set filled [expr {100.0 * ($cell_area + $macro_area + $physical_area) / $core_area}]
  puts [format "utilization: %s: %d cells %.0f um2, macros %.0f um2, taps, fillers and decaps %.0f um2" \
    $database $cells $cell_area $macro_area $physical_area]
  puts [format "utilization: %s %.2f%% of the core, %.2f%% with taps, fillers and decaps" [file tail $database] $final $filled]
  if {$final_core ne $start_core} {
    puts "utilization: the core moved from $start_core to $final_core database units"
    set passed 0
  }
  return [list $passed [format "starting %.2f%% (target %.1f%%), %s %.2f%%" $start $target_utilization [file tail $database] $final]]
}

if {[catch run_check result]} {
  puts "utilization: FAIL, could not run: $result"
  exit 1
}
lassign $result passed figure
puts "utilization: [expr {$passed ? "PASS" : "FAIL"}], $figure"
exit [expr {!$passed}]
