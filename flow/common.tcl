# Common stage steps
source flow/settings.tcl
set_thread_count $thread_count
set build_dir $::env(BUILD_DIR)

# Silence known Liberty warnings
# The kit's own cells carry timing groups on output pins, and the SRAMs' one view is read for both corners.
suppress_message STA 1212
suppress_message STA 1140

# Read the kit's physical views
proc read_physical_views {} {
  global tech_lef cell_lefs slvt_lef macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $slvt_lef $macro_lefs] {
    read_lef $lef
  }
}

# Read Liberty at both corners
proc read_timing_views {} {
  global corners corner_libs slvt_libs macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $corner_libs($corner) $slvt_libs($corner) $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Open a checkpoint with its views
# From the clock tree on, the constraints count port budgets from the tree's mean arrival.
proc open_checkpoint {name} {
  global build_dir clocked_checkpoints
  read_timing_views
  read_db $build_dir/$name.odb
  set ::clock_tree_built [expr {$name in $clocked_checkpoints}]
}

# Write a checkpoint in one step
proc save_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name.odb.partial
  file rename -force $build_dir/$name.odb.partial $build_dir/$name.odb
}

# Set wire parasitics for estimates
# The kit gives M8 and M9 no resistance, which stops the grid analysis, so they get the extraction rules' values.
proc set_wire_parasitics {} {
  global platform_dir
  global clock_wire_layer
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer $clock_wire_layer
}

# Mark cells the tools must not pick
# SLVT stays barred unless a stage frees it for setup repair.
proc set_dont_use_cells {{slvt barred}} {
  global dont_use_cells slvt_cells
  if {$slvt eq "barred"} {
    set_dont_use [get_lib_cells */$slvt_cells]
  } else {
    unset_dont_use [get_lib_cells */$slvt_cells]
  }
  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
  }
}

# Estimate parasitics as far as the checkpoint allows
# Extracted parasitics reach the timer only through a SPEF, which is then read for every corner.
proc estimate_stage_parasitics {name} {
  global rcx_rules build_dir
  if {$name in {8_droute final}} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/$name.spef
    read_spef $build_dir/$name.spef
  } elseif {$name eq "7_groute"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Repair hold at both corners with LVT cells and the delay cells
# Where a grade gives scan inputs or input port paths a margin of their own, classes are repaired from the largest
# margin down, and each pass cuts the hold checks of the classes whose margin is smaller than its own.
proc repair_hold {} {
  global hold_margin scan_hold_margin port_hold_margin port_hold_cells port_hold_step data_input_ports hold_cells
  global repair_buffer_percent
  set_dont_use_cells
  unset_dont_use [get_lib_cells */$hold_cells]
  if {$scan_hold_margin == $hold_margin && $port_hold_margin == $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $repair_buffer_percent -verbose
  } else {
    set classes [list [list -to [get_pins -hierarchical */SI]] $scan_hold_margin \
      [list -from [get_ports $data_input_ports]] $port_hold_margin]
    foreach margin [lsort -real -decreasing -unique [list $hold_margin $scan_hold_margin $port_hold_margin]] {
      set cut {}
      foreach {selection class_margin} $classes {
        if {$class_margin < $margin} {
          set_false_path -hold {*}$selection
          lappend cut $selection
        }
      }
      # The pass at the input ports' own margin, with the general class above it and scan inputs cut or above it,
      # repairs only them: first with the delay cells to one fine step short of the margin, then with the fine cell
      set port_pass [expr {$margin == $port_hold_margin && $port_hold_margin < $hold_margin
        && $port_hold_margin != $scan_hold_margin}]
      if {$port_pass} {
        set coarse [expr {$margin - $port_hold_step}]
        puts [format "Hold repair to %.1f ps, %d classes cut" $coarse [llength $cut]]
        repair_timing -hold -hold_margin $coarse -max_buffer_percent $repair_buffer_percent -verbose
        set_dont_use [get_lib_cells */$hold_cells]
        unset_dont_use [get_lib_cells */$port_hold_cells]
      }
      puts [format "Hold repair to %.1f ps, %d classes cut%s" $margin [llength $cut] [expr {$port_pass ? ", with $port_hold_cells" : ""}]]
      repair_timing -hold -hold_margin $margin -max_buffer_percent $repair_buffer_percent -verbose
      foreach selection $cut {
        unset_path_exceptions -hold {*}$selection
      }
    }
  }
  set_dont_use_cells
}

# Give back hold delay that setup needs
# A hold repair adds whole delay cells, so an endpoint can end well above its hold margin with its setup short. For
# each endpoint whose setup slack at the slow corner is under the setup margin, each delay cell on its worst path
# steps down through the smaller HB cells while every hold path through it keeps its class's margin at the fast
# corner and the path's setup slack grows. It returns the number of cells changed.
proc trim_hold_cells {} {
  global setup_margin hold_margin scan_hold_margin port_hold_margin data_input_ports
  set smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}
  set port_inputs {}
  foreach port [get_ports $data_input_ports] {
    dict set port_inputs [get_full_name $port] 1
  }
  set ends [find_timing_paths -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  set cells {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] && [string match HB* [get_property $cell ref_name]] && [get_property $pin direction] eq "output"} {
        dict set cells [get_full_name $cell] 1
      }
    }
  }
  set changed 0
  foreach name [dict keys $cells] {
    while {1} {
      set master [get_property [get_cells $name] ref_name]
      regexp {^(HB\d+xp67)_(.*)$} $master -> size suffix
      if {![dict exists $smaller $size]} {
        break
      }
      set output [get_pins $name/Y]
      set setup_before [sta::time_sta_ui [[lindex [find_timing_paths -corner slow -path_delay max -through $output] 0] slack]]
      replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $smaller $size]_$suffix] 0]
      set setup_after [sta::time_sta_ui [[lindex [find_timing_paths -corner slow -path_delay max -through $output] 0] slack]]
      set keep [expr {$setup_after > $setup_before}]
      foreach path [find_timing_paths -corner fast -path_delay min -through $output -group_path_count 10000 -endpoint_path_count 1] {
        set endpoint [get_full_name [$path pin]]
        set startpoint [get_full_name [get_property $path startpoint]]
        if {[string match */SI $endpoint]} {
          set margin $scan_hold_margin
        } elseif {[dict exists $port_inputs $startpoint]} {
          set margin $port_hold_margin
        } else {
          set margin $hold_margin
        }
        if {[sta::time_sta_ui [$path slack]] < $margin} {
          set keep 0
          break
        }
      }
      if {!$keep} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        break
      }
      incr changed
    }
  }
  return $changed
}
