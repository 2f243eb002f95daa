# Floorplan and scan check
source flow/settings.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ime"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
set failures 0

# Targets from the specification and the floorplan plan
set target_utilization 0.54
set target_aspect_ratio 1.5
set target_chains 16
set target_halo 2.0
set target_pin_channel 10.0
set target_pin_sides {
  north {ref_*}
  west {cur_* cmd_*}
  east {result_*}
  south {clk rst_n scan_en test_mode scan_in* scan_out*}
}
set target_signal_layers {M1 M2 M3 M4 M5 M6 M7}
set target_supply_layers {M8 M9}
# A chain's first and last flop lie within this reach of its pins, and it passes between clock gates only as often
# as the gates of its flops require
set target_chain_end_reach 40.0
source flow/clock_gate.tcl

# Find the distance from a port to a cell, in um
proc port_distance {bterm inst} {
  set port [$bterm getBBox]
  set cell [$inst getBBox]
  set dx [expr {abs(([$port xMin] + [$port xMax]) - ([$cell xMin] + [$cell xMax])) / 2}]
  set dy [expr {abs(([$port yMin] + [$port yMax]) - ([$cell yMin] + [$cell yMax])) / 2}]
  return [ord::dbu_to_microns [expr {$dx + $dy}]]
}

# Report one result
proc judge {name pass detail} {
  global failures
  if {$pass} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Convert database units
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Read the top layers from the specification's limits
proc limit_layer {key} {
  set path signoff/$::signoff_name.limits.toml
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$key = \"(M\[0-9\])\"" $text -> layer]} {
    error "no $key in $path"
  }
  return $layer
}

# Sum the standard-cell area of the synthesized netlist
proc synthesized_cell_area {} {
  global build_dir macro_masters
  set channel [open $build_dir/synth_stat.txt]
  set text [read $channel]
  close $channel
  set area 0.0
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s+([0-9]+)\s+([0-9.eE+-]+)\s+(\S+_ASAP7_\S+)$} $line -> count cell_area cell]} {
      set area [expr {$area + $cell_area}]
      incr found
    }
  }
  if {!$found} {
    error "no cells read from $build_dir/synth_stat.txt"
  }
  return $area
}

# Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches
proc scan_successors {net} {
  global scan_out_port
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name] && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc run_checks {} {
  global build_dir stage macro_halo target_utilization target_aspect_ratio target_chains target_halo
  global target_pin_channel target_pin_sides target_signal_layers target_supply_layers
  global core_utilization core_aspect_ratio scan_chain_count signal_layers supply_layers supply_pin_layer
  global min_routing_layer max_routing_layer macro_plan pin_sides scan_in_port scan_out_port scan_twins
  global supply_net ground_net rail_width target_chain_end_reach spare_prefix

  puts "Reading $build_dir/$stage.odb"
  read_db $build_dir/$stage.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # Flow settings against the targets
  judge "settings utilization" [expr {$core_utilization == $target_utilization}] "core_utilization $core_utilization, target $target_utilization"
  judge "settings aspect ratio" [expr {$core_aspect_ratio == $target_aspect_ratio}] "core_aspect_ratio $core_aspect_ratio, target $target_aspect_ratio"
  judge "settings chains" [expr {$scan_chain_count == $target_chains}] "scan_chain_count $scan_chain_count, target $target_chains"
  judge "settings halo" [expr {$macro_halo >= $target_halo}] "macro_halo $macro_halo, at least $target_halo"
  set top_signal [limit_layer top_layer]
  set top_supply [limit_layer top_supply_layer]
  judge "settings signal layers" [expr {$signal_layers eq $target_signal_layers && [lindex $signal_layers end] eq $top_signal && $max_routing_layer eq $top_signal}] "signal_layers $signal_layers, max_routing_layer $max_routing_layer, limit $top_signal"
  judge "settings supply layers" [expr {$supply_layers eq $target_supply_layers && [lindex $supply_layers end] eq $top_supply && $supply_pin_layer eq $top_supply}] "supply_layers $supply_layers, supply_pin_layer $supply_pin_layer, limit $top_supply"

  # Core size from the synthesized netlist
  set core [$block getCoreArea]
  set core_width [um [$core dx]]
  set core_height [um [$core dy]]
  set macro_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
      set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
  }
  set cell_area [synthesized_cell_area]
  set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  judge "utilization" [expr {abs($utilization - $target_utilization) <= 0.005}] [format "%.2f%% of a %.2f x %.2f um core (cells %.0f um2, macros %.0f um2), target %.0f%%" [expr {100 * $utilization}] $core_width $core_height $cell_area $macro_area [expr {100 * $target_utilization}]]
  set aspect [expr {$core_width / $core_height}]
  judge "aspect ratio" [expr {abs($aspect - $target_aspect_ratio) <= 0.01}] [format "%.3f, target %.2f" $aspect $target_aspect_ratio]

  # Placed utilization for the record
  set placed_area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set placed_area [expr {$placed_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
  }
  puts [format "INFO placed utilization %.1f%% (cells %.0f um2 with taps, scan and buffers)" [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}] $placed_area]

  # Macros: placed inside the core, mirrored only, as planned
  judge "macro count" [expr {[llength $macros] == [llength $macro_plan]}] "[llength $macros] placed, [llength $macro_plan] planned"
  foreach entry $macro_plan {
    lassign $entry wrapper orientation
    set matches [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "$wrapper.*"]
    if {[llength $matches] != 1} {
      judge "macro $wrapper" 0 "[llength $matches] macros inside $wrapper"
      continue
    }
    set inst [$block findInst [lindex $matches 0]]
    set actual [$inst getOrient]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set status [$inst getPlacementStatus]
    judge "macro [$inst getName]" [expr {$actual in {R0 MX MY R180} && $actual eq $orientation && $inside && $status in {FIRM LOCKED COVER}}] "orientation $actual (planned $orientation), inside core $inside, status $status"
  }

  # Keep-outs: no cell inside a halo, and a wide channel before every pin edge
  set intruders 0
  foreach macro $macros {
    set box [$macro getBBox]
    set halo [ord::microns_to_dbu $target_halo]
    set lx [expr {[$box xMin] - $halo}]
    set ly [expr {[$box yMin] - $halo}]
    set ux [expr {[$box xMax] + $halo}]
    set uy [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] > $lx && [$cell xMin] < $ux && [$cell yMax] > $ly && [$cell yMin] < $uy} {
        incr intruders
        if {$intruders <= 5} {
          puts "  [$inst getName] lies within $target_halo um of [$macro getName]"
        }
      }
    }
    set pins_east [expr {[$macro getOrient] in {MY R180}}]
    set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
    set channel [expr {$pins_east ? [$core xMax] - $edge : $edge - [$core xMin]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $macro || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {$pins_east && [$other_box xMin] >= $edge} {
        set channel [expr {min($channel, [$other_box xMin] - $edge)}]
      } elseif {!$pins_east && [$other_box xMax] <= $edge} {
        set channel [expr {min($channel, $edge - [$other_box xMax])}]
      }
    }
    judge "pin channel [$macro getName]" [expr {[um $channel] >= $target_pin_channel}] [format "%.2f um before the pin edge, at least %.1f" [um $channel] $target_pin_channel]
  }
  judge "keep-out" [expr {$intruders == 0}] "$intruders cells inside the macro halos"

  # Pins: each on its edge and layer
  set die [$block getDieArea]
  set misplaced 0
  set checked 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set edge ""
    dict for {side patterns} $target_pin_sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set edge $side
        }
      }
    }
    set pins [$bterm getBPins]
    if {$edge eq "" || ![llength $pins]} {
      incr misplaced
      puts "  $name has no planned edge or no pin"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    switch $edge {
      north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
      south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
      west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
      east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
    }
    if {!$on_edge || $layer ni $target_signal_layers} {
      incr misplaced
      if {$misplaced <= 5} {
        puts "  $name is not on the $edge edge, or on $layer"
      }
    }
    incr checked
  }
  judge "pin sides" [expr {$misplaced == 0 && $checked > 0}] "$checked signal pins, $misplaced off their edge or layer"

  # Supply: pins on the top supply layer, straps only on the supply layers
  set stray {}
  foreach net_name [list $supply_net $ground_net] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      judge "supply $net_name" 0 "no net"
      continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set pin_layers [[$box getTechLayer] getName] 1
        }
      }
    }
    judge "supply pins $net_name" [expr {[dict keys $pin_layers] eq [list [lindex $target_supply_layers end]]}] "block pins on [dict keys $pin_layers]"
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        set long_side [um [expr {max([$box getDX], [$box getDY])}]]
        set short_side [um [expr {min([$box getDX], [$box getDY])}]]
        set rail [expr {$layer in {M1 M2} && $short_side <= $rail_width}]
        set stack_pad [expr {$long_side < 2.0}]
        if {$layer ni $target_supply_layers && !$rail && !$stack_pad} {
          dict set stray $layer 1
        }
      }
    }
  }
  judge "supply layers" [expr {![dict size $stray]}] "straps outside [join $target_supply_layers {, }]: [dict keys $stray]"

  # Signal wires and pins within the signal layers
  set high_signal 0
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {![$shape isVia] && [$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] ni $target_signal_layers} {
            incr high_signal
          }
        }
      }
    }
  }
  judge "signal layers" [expr {$high_signal == 0}] "$high_signal signal wire shapes above [lindex $target_signal_layers end]"

  # Scan chains: each scan input reaches its own scan output through scan flops only
  set chained {}
  set lengths {}
  set total_crossings 0
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
    set scan_out_name "$scan_out_port\[$chain\]"
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      judge "chain $chain" 0 "no scan input"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set result ""
    set last ""
    set gates {}
    while {$result eq ""} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        set result "[llength $next] successors after $length flops"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set result [expr {$object eq $scan_out_name ? "ok" : "ends at $object"}]
        break
      }
      if {[dict exists $chained [$object getName]]} {
        set result "loops at [$object getName]"
        break
      }
      dict set chained [$object getName] $chain
      if {$last eq ""} {
        set head $object
      }
      set last $object
      lappend gates [clock_gate_of $object]
      incr length
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        set result "[$object getName] has no output net"
      }
    }
    if {$result eq "ok" && ([$last getMaster] eq "NULL" || [[$last getMaster] getName] ni [dict values $scan_twins])} {
      set result "ends on [$last getName], which is no scan flop"
    }
    judge "chain $chain" [expr {$result eq "ok"}] "$length flops, $result"
    lappend lengths $length
    if {$result ne "ok"} {
      continue
    }

    # Count the links between clock gates against the gates that the chain holds
    set crossings 0
    for {set index 1} {$index < [llength $gates]} {incr index} {
      if {[lindex $gates $index] ne [lindex $gates [expr {$index - 1}]]} {
        incr crossings
      }
    }
    set needed [expr {[llength [lsort -unique $gates]] - 1}]
    judge "chain $chain gates" [expr {$crossings == $needed}] "$crossings links between clock gates, $needed needed"
    incr total_crossings $crossings

    # Hold the chain's ends near its pins
    set head_reach [port_distance $scan_in $head]
    set tail_reach [port_distance [$block findBTerm $scan_out_name] $last]
    judge "chain $chain ends" [expr {max($head_reach, $tail_reach) <= $target_chain_end_reach}] \
      [format "first flop %.1f um from %s, last flop %.1f um from %s, target %.0f um" $head_reach [$scan_in getName] \
        $tail_reach $scan_out_name $target_chain_end_reach]
  }
  puts "INFO chains: $total_crossings links between clock gates"
  # Unused spare flops stay out of the chains, so they are counted apart; a spare that an ECO uses drives QN
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_twins]} {
      if {[string match ${spare_prefix}* [$inst getName]] && [[$inst findITerm QN] getNet] eq "NULL"} {
        incr spare_flops
      } else {
        incr scan_flops
      }
    }
  }
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
  judge "chain count" [expr {[llength $lengths] == $target_chains && [dict size $chained] == $scan_flops}] "[llength $lengths] chains hold [dict size $chained] of $scan_flops scan flops, $spare_flops spare flops left out"
  judge "chain balance" [expr {$spread >= 0 && $spread <= 1}] "lengths differ by $spread"
}

# Run every check, and fail when any fails or none can run
if {[catch run_checks message]} {
  puts "FAIL check_floorplan could not run: $message"
  exit 1
}
if {$failures} {
  puts "FAIL check_floorplan: $failures checks failed"
  exit 1
}
puts "PASS check_floorplan"
exit 0
