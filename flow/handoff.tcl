# Hand-off views
source flow/settings.tcl
set_thread_count $thread_count
set build_dir $::env(BUILD_DIR)
set view_dir $build_dir/handoff
set corner $::env(VIEW_CORNER)
file mkdir $view_dir

proc refuse {message} {
  puts stderr "handoff: error: $message"
  exit 1
}

# Find sign-off's parasitics of this database
# The sign-off recipe records the sum of the database that it read. A file date cannot tell, because a checkout or a
# copy gives every file a new date.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final.odb"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "build/signoff/$signoff_name/parasitics"}]
set signoff_sum [expr {[info exists ::env(SIGNOFF_SUM)] ? $::env(SIGNOFF_SUM) : "$build_dir/logs/signoff.odb.sha256"}]
set spef $spef_dir/[dict get {slow SS fast FF} $corner].spef
if {![file exists $database]} {
  refuse "no database $database"
}
if {![file exists $spef]} {
  refuse "no sign-off SPEF $spef, run the sign-off command first"
}
if {![file exists $signoff_sum]} {
  refuse "no record $signoff_sum of the database that sign-off read, run the sign-off command first"
}
set channel [open $signoff_sum]
set recorded [lindex [read $channel] 0]
close $channel
set current [lindex [exec sha256sum $database] 0]
if {$recorded ne $current} {
  refuse "$database is not the database that sign-off read (sha256 $current, recorded $recorded)"
}
puts "handoff: $database matches $signoff_sum"

# Read one corner only
# With several corners loaded, the fast model would get the slow clock-to-output delays.
define_corners $corner
foreach lib [concat $corner_libs($corner) $slvt_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/ime_model.sdc
read_spef $spef
puts "handoff: parasitics from $spef"

# Check that the clock pin has no driver
# write_timing_model would add a driving cell's delay to every arc.
set clock_pin [get_ports $clock_port]
foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
  set slew [get_property $clock_pin $property]
  if {$slew != 0} {
    refuse "$clock_port has a driving cell or a transition ($property $slew ps)"
  }
}

# Write one model for each input transition
# A chip timer adds its own driver, so the data inputs get only a transition at the pin. Each model holds scalar
# setup and hold values at one transition, and flow/model_tables.py merges them into tables over it.
set transitions {5 10 20 40 70 110 150}
set data_inputs [all_inputs -no_clocks]
set table_dir $build_dir/model_tables/$corner
file delete -force $table_dir
file mkdir $table_dir
set models {}
foreach transition $transitions {
  set_input_transition $transition $data_inputs
  foreach port $data_inputs {
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      set slew [get_property $port $property]
      if {abs($slew - $transition) > 0.001} {
        refuse "[get_name $port] has $property $slew ps at a transition of $transition ps, so a driving cell remains"
      }
    }
  }
  set model $table_dir/ime_top_${corner}_$transition.lib
  write_timing_model -library_name ime_top_$corner -cell_name ime_top $model
  puts "handoff: wrote $model at an input transition of $transition ps"
  lappend models $transition=$model
}

# Merge the models into tables over the input transition
exec >@stdout 2>@stderr python3 flow/model_tables.py $view_dir/ime_top_$corner.lib {*}$models
puts "handoff: wrote $view_dir/ime_top_$corner.lib"

# Write the netlist and the abstract with the slow corner
if {$corner eq "slow"} {
  write_verilog $view_dir/ime_top.v
  write_verilog -include_pwr_gnd $view_dir/ime_top_power.v
  write_abstract_lef -bloat_occupied_layers $view_dir/ime_top.lef
  puts "handoff: wrote netlist and abstract in $view_dir"
}
