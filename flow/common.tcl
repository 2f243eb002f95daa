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
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Read Liberty at both corners
proc read_timing_views {} {
  global corners corner_libs macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $corner_libs($corner) $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Open a checkpoint with its views
proc open_checkpoint {name} {
  global build_dir
  read_timing_views
  read_db $build_dir/$name.odb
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
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Mark cells the tools must not pick
proc set_dont_use_cells {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
  }
}
