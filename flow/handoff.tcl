# Hand-off views
source flow/settings.tcl
set_thread_count $thread_count
set build_dir $::env(BUILD_DIR)
set view_dir $build_dir/handoff
set corner $::env(VIEW_CORNER)
file mkdir $view_dir

# Read one corner only
# With several corners loaded, the fast model would get the slow clock-to-output delays.
define_corners $corner
foreach lib [concat $corner_libs($corner) $slvt_libs($corner) $macro_libs] {
  read_liberty $lib
}
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final.odb"}]
read_db $database
set ::clock_tree_built 1
read_sdc constraints/ime_model.sdc

# Annotate the sign-off parasitics, or estimate them before sign-off has run
set spef build/signoff/ime/parasitics/[dict get {slow SS fast FF} $corner].spef
if {[file exists $spef] && [file mtime $spef] > [file mtime $database]} {
  read_spef $spef
  puts "handoff: parasitics from $spef"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "handoff: parasitics estimated from placement, no sign-off SPEF newer than $database"
}

# Write the timing model
write_timing_model -library_name ime_top_$corner -cell_name ime_top $view_dir/ime_top_$corner.lib
puts "handoff: wrote $view_dir/ime_top_$corner.lib"

# Write the netlist and the abstract with the slow corner
if {$corner eq "slow"} {
  write_verilog $view_dir/ime_top.v
  write_verilog -include_pwr_gnd $view_dir/ime_top_power.v
  write_abstract_lef -bloat_occupied_layers $view_dir/ime_top.lef
  puts "handoff: wrote netlist and abstract in $view_dir"
}
