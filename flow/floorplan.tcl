# Floorplan
source flow/common.tcl

# Read the netlist
read_physical_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $design_top
set block [ord::get_db_block]

# Measure the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Fix the core at the RTL-freeze outline
# It was sized at freeze from the synthesized netlist at 54% utilization and 1.5:1, and no longer follows the netlist.
set core_width 194.022
set core_height 129.330
puts [format "Starting utilization %.2f%% of the frozen core" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_ux $die_uy]
initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site_name

# Make routing tracks from the kit's pitches
source $platform_dir/openRoad/make_tracks.tcl

# Remove synthesis buffers
remove_buffers

# Find each planned macro inside its wrapper
set planned {}
foreach entry $macro_plan {
  lassign $entry wrapper orientation share
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro inside $wrapper, found [llength $found]"
  }
  dict set planned $wrapper [lindex $found 0]
}

# Refuse macros outside the plan
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni [lmap inst_in_plan [dict values $planned] {$inst_in_plan getName}]} {
    error "macro [$inst getName] has no place in the plan"
  }
}

# Divide the free width among the channels
# Back-to-back macros stand two halos apart, so no row fits between them.
set free_width $core_width
set shares 0
foreach entry $macro_plan {
  lassign $entry wrapper orientation share
  set master [[dict get $planned $wrapper] getMaster]
  set free_width [expr {$free_width - [ord::dbu_to_microns [$master getWidth]]}]
  if {$share eq "back"} {
    set free_width [expr {$free_width - 2 * $macro_halo}]
  } else {
    incr shares $share
  }
}
set share_width [expr {$free_width / $shares}]
puts [format "Channel width per share %.2f um" $share_width]

# Place the macros along the north edge
# Each macro is flush with the top of the core, on the M4 track grid so that its pins sit on tracks.
set grid 0.048
set cursor $core_lx
foreach entry $macro_plan {
  lassign $entry wrapper orientation share
  set inst [dict get $planned $wrapper]
  set master [$inst getMaster]
  if {$share eq "back"} {
    set gap [expr {2 * $macro_halo}]
  } else {
    set gap [expr {$share * $share_width}]
  }
  if {$share ne "back" && $share > 0 && $gap < $channel_min_width} {
    error [format "channel west of %s is %.2f um, below %.2f um" $wrapper $gap $channel_min_width]
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set x [expr {floor(($cursor + $gap) / $grid + 1e-6) * $grid}]
  set y [expr {floor(($core_uy - $height) / $grid + 1e-6) * $grid}]
  if {[expr {$x + $width}] > $core_ux + 1e-6} {
    set x [expr {floor(($core_ux - $width) / $grid + 1e-6) * $grid}]
  }
  puts [format "Place %s at %.3f %.3f %s, gap %.2f um" [$inst getName] $x $y $orientation $gap]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set cursor [expr {$x + $width}]
}

# Place pins on an edge segment in bus order
proc place_edge_pins {edge layer patterns from to} {
  global block
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    if {![llength $group]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -command compare_bus_names $group]
  }
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    place_one_pin $name $edge $layer $position
    incr index
  }
}

# Place one pin, snapped to its layer's track grid
proc place_one_pin {name edge layer position} {
  global die_ux die_uy
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set length [expr {8 * $width}]
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]

  # The kit's M4 and M5 tracks start a quarter pitch from the origin
  set offset [expr {$pitch / 4}]
  set snapped [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
  switch $edge {
    north {set location [list $snapped $die_uy]; set size [list $width $length]}
    south {set location [list $snapped 0]; set size [list $width $length]}
    west {set location [list 0 $snapped]; set size [list $length $width]}
    east {set location [list $die_ux $snapped]; set size [list $length $width]}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
}

# Order bus bits by index
proc compare_bus_names {a b} {
  set index_a -1
  set index_b -1
  regexp {^(.*)\[([0-9]+)\]$} $a -> base_a index_a
  regexp {^(.*)\[([0-9]+)\]$} $b -> base_b index_b
  if {$index_a != $index_b} {
    return [expr {$index_a - $index_b}]
  }
  return [string compare $a $b]
}

# Find a placed macro's box
proc macro_box {wrapper} {
  global planned
  set box [[dict get $planned $wrapper] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# Place the refill port over the reference banks
lassign [macro_box u_ref_ee] ref_lx
lassign [macro_box u_ref_oo] - - ref_ux
place_edge_pins north $pin_layer(north) [dict get $pin_sides north] $ref_lx $ref_ux

# Place the current and command ports on the west edge below the current buffer
lassign [macro_box u_cur_even] - cur_ly
place_edge_pins west $pin_layer(west) [dict get $pin_sides west] [expr {$cur_ly - $macro_halo}] $core_ly

# Place the result port on the east edge below the line buffer
lassign [macro_box u_line] - line_ly
place_edge_pins east $pin_layer(east) [dict get $pin_sides east] [expr {$line_ly - $macro_halo}] $core_ly

# Place a scan pin pair under each chain's stripe and the clock in the middle of the south edge
set stripe [expr {$core_width / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set x [expr {$core_lx + ($chain + 0.5) * $stripe}]
  place_one_pin "$scan_in_port\[$chain\]" south $pin_layer(south) [expr {$x - 1.0}]
  place_one_pin "$scan_out_port\[$chain\]" south $pin_layer(south) [expr {$x + 1.0}]
}
set middle [expr {($core_lx + $core_ux) / 2}]
place_one_pin $clock_port south $pin_layer(south) $middle
place_one_pin rst_n south $pin_layer(south) [expr {$middle - 2.0}]
place_one_pin $scan_enable_port south $pin_layer(south) [expr {$middle + 2.0}]
place_one_pin test_mode south $pin_layer(south) [expr {$middle + 4.0}]

# Refuse unplaced pins
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place"
  }
}

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report and save
report_design_area
save_checkpoint 2_floorplan
