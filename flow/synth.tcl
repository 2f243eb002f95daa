# Synthesis
yosys -import
source flow/settings.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read the cells and the SRAMs as black boxes
foreach lib [concat $corner_libs(slow) $macro_libs] {
  read_liberty -lib $lib
}

# Read the RTL
set slang_args [list --top $design_top -D SYNTHESIS --ignore-assertions]
if {[info exists ::env(ROWS_PER_CYCLE)] && $::env(ROWS_PER_CYCLE) ne ""} {
  lappend slang_args -G ROWS_PER_CYCLE=$::env(ROWS_PER_CYCLE)
}
foreach macro $macro_masters {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# Drop initial values, which no flop of the kit can hold
setattr -unset init
hierarchy -check -top $design_top

# Elaborate and flatten to generic gates
synth -top $design_top -flatten -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# Name each flop after the register it holds
splitnets
yosys rename -wire t:\$_*DFF*
opt_clean -purge

# Put the reset last in front of every register that it decides
# ABC can fold a synchronous reset into a register's own feedback (an AOI21 of the output and of its complement),
# which is constant only in two-valued logic, so four-state simulation keeps the register unknown through reset. A
# kit AND2 (OR2 for a reset value of 1) beside the data pin is out of the mapper's reach.
dfflegalize -cell {$_DFF_P_} 01
write_json $out_dir/generic.json
exec python3 flow/reset_gates.py $out_dir/generic.json $out_dir/reset_gated.json --top $design_top \
  --reset $reset_net --and-cell $reset_and_cell --or-cell $reset_or_cell --inverter $reset_inverter_cell >@ stdout
delete $design_top
read_json $out_dir/reset_gated.json
hierarchy -top $design_top

# Map flops to cells that have a scan twin
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $corner_libs(slow) end] {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the slow corner
# Use a short mapping script, because the default one spends most of its time fraiging (25 minutes for 35,000 gates).
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel
set lib_args {}
foreach lib $corner_libs(slow) {
  lappend lib_args -liberty $lib
}
set abc_script "+strash;dch;map,-D,$abc_delay_ps,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c,-D,$abc_delay_ps;dnsize,-c,-D,$abc_delay_ps;stime,-p"
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraint_file

# Tie constants and buffer feed-throughs
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell
check -assert -mapped

# Report cells and area
set stat_args {}
foreach lib [concat $corner_libs(slow) $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
