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
