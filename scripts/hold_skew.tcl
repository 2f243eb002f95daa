# Hold buffers and clock skew
source scripts/open_design.tcl
set_thread_count 4

# Breakdown sizes
set worst_count 20
set paths_per_buffer 20
set leaf_bins {0 10 20 30 40}
set root_bins {0 25 50 75 100}
set histogram_step 10
set slack_bands {-60 -40 -20 -10 0 5 10}

# Hold repair names every cell it inserts hold followed by a number
# A later setup repair may size such a cell to any buffer, of either threshold voltage.
set hold_name_pattern {^hold[0-9]+$}
set hold_masters [list $hold_cells BUF*]

# Print a progress or result line
proc say {line} {
  puts "hold_skew: $line"
}

# Take the latency midway between early and late, as the clock report does
proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# Give count, min, mean and max of a list
proc spread {values} {
  if {![llength $values]} {
    return [format "%6d" 0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%6d  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f" [llength $values] $low [mean $values] $high \
    [expr {$high - $low}]]
}

# Average a list
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Convert a time of a timing path to ps
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Name the bin of a value, with edges in rising order
proc bin_name {value edges unit} {
  if {$value < [lindex $edges 0]} {
    return [format "under %d %s" [lindex $edges 0] $unit]
  }
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    if {$value < $high} {
      return [format "%d to %d %s" $low $high $unit]
    }
  }
  return [format "%d %s and more" [lindex $edges end] $unit]
}

# List the bin names in order
proc bin_names {edges unit} {
  set names [list [format "under %d %s" [lindex $edges 0] $unit]]
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    lappend names [format "%d to %d %s" $low $high $unit]
  }
  return [lappend names [format "%d %s and more" [lindex $edges end] $unit]]
}

# Classify the hold path of one path end
# The class follows the endpoint first (an SRAM input, an output port, a clock-gate enable), then the startpoint (an
# input port, an SRAM output, a register). Register paths are split by where launch and capture sit in the tree.
proc classify {path_end} {
  global sinks clock_pin_of clock_early mean_latency

  # Read the path before any other timing query, which can free it
  set end_pin [$path_end pin]
  set slack [ps [$path_end slack]]
  set hold_time [ps [$path_end margin]]
  set required [ps [$path_end data_required_time]]
  set arrival [ps [$path_end data_arrival_time]]
  set path [$path_end path]
  set start_pin [[$path start_path] pin]
  set target [$path_end target_clk_path]
  set capture [expr {$target eq "NULL" ? $mean_latency : [ps [$target arrival]]}]
  set pins [$path pins]
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]

  # Find the launch clock pin, which follows the start pin on the path
  # A port launches at the mean arrival, from which its budget counts.
  set launch $mean_latency
  set launch_pin ""
  if {![$start_pin is_top_level_port]} {
    set index [lsearch -exact $pins $start_pin]
    if {$index < 0 || $index + 1 >= [llength $pins]} {
      error "no launch clock pin on the path from $start_name"
    }
    set launch_pin [get_full_name [lindex $pins [expr {$index + 1}]]]
    if {![dict exists $clock_early $launch_pin]} {
      error "launch clock pin $launch_pin is no clock pin of the tree"
    }
    set launch [dict get $clock_early $launch_pin]
  }

  # Name the class and its detail
  set end_cell ""
  if {![$end_pin is_top_level_port]} {
    set end_cell [get_full_name [$end_pin instance]]
    set end_master [get_property [$end_pin instance] ref_name]
    set end_port [$end_pin port_name]
  }
  set start_cell [expr {[$start_pin is_top_level_port] ? "" : [get_property [$start_pin instance] ref_name]}]
  set branches ""
  if {$end_cell eq ""} {
    set class "output port"
    set detail [regsub {\[.*} $end_name ""]
  } elseif {[string match fakeram* $end_master]} {
    set class "SRAM input"
    set detail [regsub {_in.*} $end_port ""]
  } elseif {[string match ICG* $end_master]} {
    set class "clock-gate enable"
    set detail [expr {$start_cell eq "" ? "from [regsub {\[.*} $start_name {}]" : "from a register"}]
  } elseif {$start_cell eq ""} {
    set class "input port to register"
    set detail "[regsub {\[.*} $start_name {}] to $end_port"
  } elseif {[string match fakeram* $start_cell]} {
    set class "SRAM output to register"
    set detail "to $end_port"
  } else {
    if {![dict exists $clock_pin_of $end_cell]} {
      error "no clock pin on the tree for $end_cell"
    }
    set from [dict get $sinks $launch_pin]
    set to [dict get $sinks [dict get $clock_pin_of $end_cell]]
    set class [expr {$end_port eq "SI" ? "register to register, scan" : "register to register, data"}]
    set branches "[regsub {\.u_icg$} [dict get $from gate] {}] to [regsub {\.u_icg$} [dict get $to gate] {}]"
    if {[dict get $from gate] ne [dict get $to gate]} {
      set detail "other clock-gate branch"
    } elseif {[dict get $from leaf_net] eq [dict get $to leaf_net]} {
      set detail "same leaf net"
    } elseif {[dict get $from levels] != [dict get $to levels]} {
      set detail "same branch, other leaf depth"
    } else {
      set detail "same branch and depth, other leaf"
    }
  }

  # Split the slack into the data path, the clock term and the library hold time
  # The clock term is what the required time holds beyond launch and hold time: skew, uncertainty and CRPR.
  set clock_term [expr {$required - $hold_time - $launch}]
  return [dict create class $class detail $detail branches $branches end $end_name start $start_name slack $slack \
    launch $launch capture $capture clock $clock_term hold $hold_time data [expr {$arrival - $launch}]]
}

# Follow a hold buffer to the first buffer of its chain
proc chain_head {chains_name name} {
  upvar $chains_name chains
  while {[dict get $chains $name] ne $name} {
    set name [dict get $chains $name]
  }
  return $name
}

# Print the classes of timing paths with their mean terms, under a heading that says what the table counts
proc report_classes {by_class total unit heading} {
  puts "  table: $heading"
  puts [format "  %-28s %-34s %7s %6s %9s %7s %7s %6s %6s %6s %6s" class detail $unit share endpoints \
    launch capture clock hold data slack]
  set class_total {}
  foreach key [lsort [dict keys $by_class]] {
    set entries [dict get $by_class $key]
    set ends {}
    foreach entry $entries {
      dict set ends [dict get $entry end] 1
    }
    dict incr class_total [lindex $key 0] [llength $entries]
    set means {}
    foreach term {launch capture clock hold data slack} {
      lappend means [mean [lmap entry $entries {dict get $entry $term}]]
    }
    puts [format "  %-28s %-34s %7d %5.1f%% %9d %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f" {*}$key [llength $entries] \
      [expr {100.0 * [llength $entries] / $total}] [dict size $ends] {*}$means]
  }
  dict for {class count} $class_total {
    puts [format "  %-63s %7d %5.1f%%" "$class, all $unit" $count [expr {100.0 * $count / $total}]]
  }
}

proc run_report {} {
  global clock_port flow_sdc platform_dir clock_wire_layer corner_libs slvt_libs typical_libs macro_libs
  global hold_name_pattern hold_masters hold_margin worst_count paths_per_buffer leaf_bins root_bins histogram_step
  global slack_bands
  global sinks clock_pin_of clock_early mean_latency

  # Read the inputs
  foreach name {DATABASE SPEF CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set database $::env(DATABASE)
  set parasitics $::env(SPEF)
  set corner $::env(CORNER)
  set reference [expr {[info exists ::env(REFERENCE)] ? $::env(REFERENCE) : "[file dirname $database]/5_place.odb"}]
  foreach path [list $database $reference] {
    if {![file exists $path]} {
      error "no database $path"
    }
  }
  if {$parasitics ni {placement global_route} && ![file exists $parasitics]} {
    error "no parasitics $parasitics"
  }

  # Read one corner only, so that pin properties are that corner's
  define_corners $corner
  if {$corner eq "typical"} {
    set libs $typical_libs
  } elseif {[info exists corner_libs($corner)]} {
    set libs [concat $corner_libs($corner) $slvt_libs($corner)]
  } else {
    error "unknown corner $corner"
  }
  foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
  }
  say "reading $database at the $corner corner"
  set block [open_design $database]
  set ::clock_tree_built 1
  read_sdc $flow_sdc

  # Annotate or estimate the parasitics
  # The constraints are read again afterwards, so that the port budgets count from the mean arrival with wires.
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  switch -- $parasitics {
    placement {
      estimate_parasitics -placement
    }
    global_route {
      estimate_parasitics -global_routing
    }
    default {
      read_spef $parasitics
    }
  }
  read_sdc $flow_sdc
  say "parasitics from $parasitics"
  say [format "worst hold slack %.1f ps, worst setup slack %.1f ps" [sta::worst_slack -min] [sta::worst_slack -max]]

  # Walk the clock tree from the port
  # Each pending net carries the clock gates above it, the innermost gate, the cells from the port, and the first
  # buffer below that gate or below the port, which is the root of the register's own branch.
  set port [$block findBTerm $clock_port]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clock net on port $clock_port"
  }
  set pending [list [list [$port getNet] 0 ungated 0 ""]]
  set sinks {}
  set clock_pin_of {}
  set gates_found {}
  set dummy_loads 0
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gates gate levels root
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [string map {\\ {}} [$inst getName]]
      if {[$master isSequential] && ![string match ICG* [$master getName]] || [$master isBlock]} {
        if {$driver eq "NULL"} {
          error "clock pin $name/[[$iterm getMTerm] getName] hangs on the port without a buffer"
        }
        if {$root eq ""} {
          set root [$driver getInst]
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$iterm getAvgXY] found x y
        lassign [$root getLocation] root_x root_y
        dict set sinks $name/[[$iterm getMTerm] getName] [dict create gates $gates gate $gate levels $levels \
          leaf_net [$net getName] leaf_driver [[$driver getInst] getName] \
          leaf_um [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] \
          root_um [ord::dbu_to_microns [expr {abs($x - $root_x) + abs($y - $root_y)}]]]
        dict set clock_pin_of $name $name/[[$iterm getMTerm] getName]
        continue
      }
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output [$other getNet]
        }
      }
      if {$output eq ""} {
        incr dummy_loads
      } elseif {[string match ICG* [$master getName]]} {
        dict set gates_found $name $gates
        lappend pending [list $output [expr {$gates + 1}] $name [expr {$levels + 1}] ""]
      } else {
        lappend pending [list $output $gates $gate [expr {$levels + 1}] [expr {$root eq "" ? $inst : $root}]]
      }
    }
  }

  # Check that every clock gate and every clock pin was reached
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $gates_found $name]} {
      error "clock gate $name is not on the tree from $clock_port"
    }
  }
  set register_latency {}
  set sram_latency {}
  set clock_early {}
  foreach pin [all_registers -clock $::clock_name -clock_pins] {
    set name [get_full_name $pin]
    dict set clock_early $name [get_property $pin arrival_min_rise]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    if {![dict exists $sinks $name]} {
      error "no leaf buffer found for clock pin $name"
    }
    if {[string match fakeram* $master]} {
      dict set sram_latency $name [latency $pin]
    } else {
      dict set register_latency $name [latency $pin]
    }
  }
  if {![dict size $register_latency] || ![dict size $sram_latency]} {
    error "no register or no SRAM clock pin found"
  }
  set mean_latency [mean [dict values $register_latency]]
  say [format "clock tree: %d clock gates, %d register and %d SRAM clock pins, %d dummy loads" \
    [dict size $gates_found] [dict size $register_latency] [dict size $sram_latency] $dummy_loads]

  # Recognise the hold buffers by name
  set hold_insts {}
  set masters {}
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![physical_only $master]} {
      incr cells
    }
    if {![regexp $hold_name_pattern [$inst getName]]} {
      continue
    }
    set matched 0
    foreach pattern $hold_masters {
      set matched [expr {$matched || [string match $pattern [$master getName]]}]
    }
    if {!$matched} {
      error "[$inst getName] is named as a hold buffer but is a [$master getName], no buffer or delay cell"
    }
    lappend hold_insts $inst
    dict incr masters [$master getName]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  say "hold buffers are the cells named hold and a number, which repair_timing -hold gives the buffers it inserts"

  # Check the rule against the database before repair
  # No cell of that name may exist there, and every delay cell that is new since must carry that name.
  set before [odb::dbDatabase_create]
  odb::read_db $before $reference
  set before_names {}
  foreach inst [[[$before getChip] getBlock] getInsts] {
    dict set before_names [$inst getName] 1
  }
  odb::dbDatabase_destroy $before
  set families {}
  set unnamed_delay_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_names $name]} {
      if {[regexp $hold_name_pattern $name]} {
        error "$name already exists in $reference"
      }
      continue
    }
    set family [string trimright [regsub {[0-9].*$} $name ""] _]
    dict incr families [expr {$family eq "" ? "(synthesis names)" : $family}]
    if {![regexp $hold_name_pattern $name] && [string match [lindex $hold_masters 0] [[$inst getMaster] getName]]} {
      incr unnamed_delay_cells
    }
  }
  if {$unnamed_delay_cells} {
    error "$unnamed_delay_cells delay cells new since $reference are not named as hold buffers"
  }
  set family_list {}
  foreach {family count} [lsort -stride 2 -index 1 -integer -decreasing $families] {
    lappend family_list "$family $count"
  }
  say "new since [file tail $reference]: [join $family_list {, }]"
  say "every delay cell new since [file tail $reference] is named hold"
  set master_list {}
  dict for {master count} $masters {
    lappend master_list "$count $master"
  }
  say [format "hold buffers: %d of %d cells (%.1f%%), %.1f um2, %s" [llength $hold_insts] $cells \
    [expr {100.0 * [llength $hold_insts] / $cells}] $area [join $master_list {, }]]

  # Group the hold buffers into chains
  # A chain is a set of hold buffers joined output to input. Its size is the number of buffers.
  set chains {}
  foreach inst $hold_insts {
    dict set chains [$inst getName] [$inst getName]
  }
  foreach inst $hold_insts {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set load_name [[$load getInst] getName]
        if {[$load isInputSignal] && [dict exists $chains $load_name]} {
          dict set chains [chain_head chains $load_name] [chain_head chains [$inst getName]]
        }
      }
    }
  }
  set chain_size {}
  foreach inst $hold_insts {
    dict incr chain_size [chain_head chains [$inst getName]]
  }
  set size_count {}
  foreach size [dict values $chain_size] {
    dict incr size_count [expr {$size >= 10 ? "10 or more" : $size}]
  }
  say "hold buffer chains: [dict size $chain_size]"
  foreach size [lsort -dictionary [dict keys $size_count]] {
    puts [format "  %-10s buffers  %5d chains" $size [dict get $size_count $size]]
  }

  # Classify each hold buffer by the worst hold path through it
  # A buffer is counted once, in the class of its least hold slack. Up to paths_per_buffer endpoints are also read to
  # count the buffers whose paths end in more than one class.
  say "tracing the hold path through each of [llength $hold_insts] hold buffers"
  set by_class {}
  set multiple 0
  set untimed 0
  set done 0
  foreach inst $hold_insts {
    set name [$inst getName]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input "$name/[[$iterm getMTerm] getName]"
      }
    }
    set path_ends [find_timing_paths -through [get_pins $input] -path_delay min \
      -group_path_count $paths_per_buffer -endpoint_path_count 1]
    incr done
    if {$done % 1000 == 0} {
      say "  $done buffers traced"
    }
    if {![llength $path_ends]} {
      incr untimed
      continue
    }
    set worst ""
    set classes {}
    foreach path_end $path_ends {
      set found [classify $path_end]
      dict set classes [dict get $found class] 1
      if {$worst eq "" || [dict get $found slack] < [dict get $worst slack]} {
        set worst $found
      }
    }
    if {[dict size $classes] > 1} {
      incr multiple
    }
    dict lappend by_class [list [dict get $worst class] [dict get $worst detail]] $worst
  }
  say "hold buffers by the endpoint of their worst hold path ($untimed on no timed path, $multiple also on paths of another class)"
  report_classes $by_class [llength $hold_insts] buffers \
    "hold buffers in the final block, each counted once, in the class of the worst hold path through it"
  puts "  means in ps: launch early, capture late, clock = capture less launch with uncertainty and CRPR, hold = library"
  puts "  hold time, data = path from the launch clock pin, slack = data less clock less hold"

  # Name the clock-gate branches that the register paths cross most
  set crossings {}
  dict for {key entries} $by_class {
    if {[lindex $key 1] ne "other clock-gate branch"} {
      continue
    }
    foreach entry $entries {
      dict incr crossings [dict get $entry branches]
    }
  }
  say "register paths across clock-gate branches, most hold buffers first"
  foreach {branches count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $crossings] 0 [expr {2 * $worst_count - 1}]] {
    puts [format "  %5d  %s" $count $branches]
  }

  # Count the hold buffers at each SRAM
  set sram_buffers {}
  dict for {key entries} $by_class {
    if {[lindex $key 0] ne "SRAM input"} {
      continue
    }
    foreach entry $entries {
      dict incr sram_buffers [regsub {/[^/]*$} [dict get $entry end] ""]
    }
  }

  # Report the register clock arrival
  set values [dict values $register_latency]
  say "register clock arrival at the $corner corner, midway between early and late (ps)"
  puts "  all    [spread $values]"
  set late_values {}
  foreach pin [all_registers -clock $::clock_name -clock_pins] {
    if {[dict exists $register_latency [get_full_name $pin]]} {
      lappend late_values [get_property $pin arrival_max_rise]
    }
  }
  puts "  late   [spread $late_values]"
  set histogram {}
  foreach value $values {
    dict incr histogram [expr {int(floor($value / $histogram_step)) * $histogram_step}]
  }
  foreach low [lsort -integer [dict keys $histogram]] {
    puts [format "  %4d to %4d ps %6d %s" $low [expr {$low + $histogram_step}] [dict get $histogram $low] \
      [string repeat # [expr {([dict get $histogram $low] + 49) / 50}]]]
  }

  # Break the arrival down by the clock gates above the register
  set by_gates {}
  set by_group {}
  set by_leaf {}
  set by_levels {}
  set by_leaf_reach {}
  set by_root_reach {}
  set by_driver {}
  dict for {name value} $register_latency {
    set info [dict get $sinks $name]
    dict lappend by_gates [dict get $info gates] $value
    dict lappend by_group [dict get $info gate] $value
    dict lappend by_leaf [dict get $info leaf_net] $value
    dict lappend by_levels [dict get $info levels] $value
    dict lappend by_leaf_reach [bin_name [dict get $info leaf_um] $leaf_bins um] $value
    dict lappend by_root_reach [bin_name [dict get $info root_um] $root_bins um] $value
    dict lappend by_driver [expr {[string match clkbuf_reach_* [dict get $info leaf_driver]] ? "far-leaf buffer" : "tree buffer"}] $value
  }
  say "arrival by the number of clock gates between $clock_port and the register"
  foreach key [lsort -integer [dict keys $by_gates]] {
    puts [format "  %d gates %s" $key [spread [dict get $by_gates $key]]]
  }
  say "arrival by the number of cells between $clock_port and the register (buffers, inverters and gates)"
  foreach key [lsort -integer [dict keys $by_levels]] {
    puts [format "  %2d cells %s" $key [spread [dict get $by_levels $key]]]
  }
  say "arrival by clock gate, earliest group first"
  set order {}
  dict for {gate group} $by_group {
    lappend order [list $gate [mean $group]]
  }
  foreach entry [lsort -real -index 1 $order] {
    set gate [lindex $entry 0]
    puts [format "  %-42s %s  mean %+6.1f" [regsub {\.u_icg$} $gate ""] [spread [dict get $by_group $gate]] \
      [expr {[lindex $entry 1] - $mean_latency}]]
  }

  # Split the variance between clock gates, leaf nets within a gate, and registers within a leaf net
  set total 0.0
  set between_gates 0.0
  set between_leaves 0.0
  dict for {name value} $register_latency {
    set info [dict get $sinks $name]
    set gate_mean [mean [dict get $by_group [dict get $info gate]]]
    set leaf_mean [mean [dict get $by_leaf [dict get $info leaf_net]]]
    set total [expr {$total + ($value - $mean_latency) ** 2}]
    set between_gates [expr {$between_gates + ($gate_mean - $mean_latency) ** 2}]
    set between_leaves [expr {$between_leaves + ($leaf_mean - $gate_mean) ** 2}]
  }
  set within_leaves [expr {$total - $between_gates - $between_leaves}]
  set count [llength $values]
  say [format "arrival standard deviation %.1f ps: between clock gates %.1f ps (%.0f%%), between leaf nets of a gate %.1f ps (%.0f%%), within a leaf net %.1f ps (%.0f%%)" \
    [expr {sqrt($total / $count)}] [expr {sqrt($between_gates / $count)}] [expr {100 * $between_gates / $total}] \
    [expr {sqrt($between_leaves / $count)}] [expr {100 * $between_leaves / $total}] \
    [expr {sqrt(max(0, $within_leaves) / $count)}] [expr {100 * $within_leaves / $total}]]
  set leaf_spreads [lmap leaf [dict keys $by_leaf] {
    set group [dict get $by_leaf $leaf]
    expr {[tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group]}
  }]
  say "spread within each of [dict size $by_leaf] leaf nets: [spread $leaf_spreads]"

  # Relate the arrival to the wire from the leaf driver and to the distance from the root buffer
  say "arrival by the distance from the leaf driver to the clock pin (Manhattan)"
  foreach key [bin_names $leaf_bins um] {
    if {[dict exists $by_leaf_reach $key]} {
      puts [format "  %-16s %s" $key [spread [dict get $by_leaf_reach $key]]]
    }
  }
  say "arrival by the distance from the first buffer of the register's branch, below its clock gate or the port (Manhattan)"
  foreach key [bin_names $root_bins um] {
    if {[dict exists $by_root_reach $key]} {
      puts [format "  %-16s %s" $key [spread [dict get $by_root_reach $key]]]
    }
  }
  say "arrival by the leaf driver"
  dict for {key group} $by_driver {
    puts [format "  %-16s %s" $key [spread $group]]
  }
  foreach measure {leaf_um root_um} {
    set sum_x 0.0
    set sum_y 0.0
    set sum_xy 0.0
    set sum_xx 0.0
    set sum_yy 0.0
    dict for {name value} $register_latency {
      set distance [dict get $sinks $name $measure]
      set sum_x [expr {$sum_x + $distance}]
      set sum_y [expr {$sum_y + $value}]
      set sum_xy [expr {$sum_xy + $distance * $value}]
      set sum_xx [expr {$sum_xx + $distance * $distance}]
      set sum_yy [expr {$sum_yy + $value * $value}]
    }
    set covariance [expr {$sum_xy / $count - $sum_x * $sum_y / $count / $count}]
    set variance_x [expr {$sum_xx / $count - ($sum_x / $count) ** 2}]
    set variance_y [expr {$sum_yy / $count - ($sum_y / $count) ** 2}]
    say [format "arrival against %s: %.2f ps per um, correlation %.2f" \
      [dict get {leaf_um "the leaf wire" root_um "the distance from the branch root"} $measure] \
      [expr {$covariance / $variance_x}] [expr {$covariance / sqrt($variance_x * $variance_y)}]]
  }

  # Set the SRAM clock pins against the registers' mean
  say [format "SRAM clock pins against the registers' mean of %.1f ps" $mean_latency]
  dict for {name value} $sram_latency {
    set info [dict get $sinks $name]
    set sram [regsub {/[^/]*$} $name ""]
    puts [format "  %-22s %6.1f ps  %+6.1f  %2d cells from %s, fed by %s, %4d hold buffers on its inputs" $sram $value \
      [expr {$value - $mean_latency}] [dict get $info levels] $clock_port [dict get $info leaf_driver] \
      [expr {[dict exists $sram_buffers $sram] ? [dict get $sram_buffers $sram] : 0}]]
  }

  # Take the hold buffers out and time hold again
  # Only the design in memory changes. Each buffer's nets are joined, keeping the one that holds a port. The SPEF and
  # the global routes know no joined net, so the wires are estimated from placement, as repair after the tree saw them.
  say "taking the [llength $hold_insts] hold buffers out to time hold before repair"
  # A spare cell that an ECO joined to a hold buffer's net is marked do-not-touch, so the marks go first.
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach inst $hold_insts {
    set input_net NULL
    set output_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$input_net eq "NULL" || $output_net eq "NULL"} {
      error "hold buffer [$inst getName] is not connected on both sides"
    }
    set keep $input_net
    set drop $output_net
    if {[llength [$output_net getBTerms]]} {
      if {[llength [$input_net getBTerms]]} {
        error "hold buffer [$inst getName] joins two ports"
      }
      set keep $output_net
      set drop $input_net
    }
    odb::dbInst_destroy $inst
    foreach iterm [$drop getITerms] {
      $iterm disconnect
      $iterm connect $keep
    }
    odb::dbNet_destroy $drop
  }
  set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] $hold_name_pattern]]
  if {$left} {
    error "$left hold buffers are left after taking them out"
  }
  estimate_parasitics -placement
  set path_ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin]
  set before_class {}
  set rows {}
  foreach path_end $path_ends {
    set found [classify $path_end]
    dict lappend before_class [list [dict get $found class] [dict get $found detail]] $found
    lappend rows $found
  }
  say [format "without hold buffers: worst hold slack %.1f ps, %d endpoints under the %.0f ps hold margin" \
    [sta::worst_slack -min] [llength $rows] $hold_margin]
  set bands {}
  foreach row $rows {
    dict incr bands [bin_name [dict get $row slack] $slack_bands ps]
  }
  foreach band [bin_names $slack_bands ps] {
    if {[dict exists $bands $band]} {
      puts [format "  slack %-16s %6d endpoints" $band [dict get $bands $band]]
    }
  }
  say "endpoints under the margin without hold buffers, by class"
  report_classes $before_class [llength $rows] endpoints \
    [format "endpoints under the %.0f ps hold margin with the hold buffers taken out, each counted once" $hold_margin]

  # List the worst endpoints
  say "worst $worst_count hold endpoints without hold buffers (ps)"
  puts [format "  %7s %7s %7s %6s %6s  %-44s %-40s %s" slack launch capture clock data endpoint startpoint class]
  foreach found [lrange [lsort -real -command {apply {{a b} {expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1}}}} $rows] 0 [expr {$worst_count - 1}]] {
    puts [format "  %7.1f %7.1f %7.1f %6.1f %6.1f  %-44s %-40s %s, %s" [dict get $found slack] [dict get $found launch] \
      [dict get $found capture] [dict get $found clock] [dict get $found data] [dict get $found end] [dict get $found start] \
      [dict get $found class] [dict get $found detail]]
  }
}

if {[catch run_report message]} {
  puts "hold_skew: FAIL $message"
  exit 1
}
puts "hold_skew: done"
exit 0
