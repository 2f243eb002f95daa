# Timing report
source flow/common.tcl
set stage $::env(STAGE)
open_checkpoint $stage
read_sdc $flow_sdc
set_wire_parasitics
estimate_stage_parasitics $stage
set report_dir $build_dir/reports
file mkdir $report_dir

# Count cells, area and the SLVT share
# Fill and tap cells are left out, as in the specification's cell count.
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match FILLER* $master_name] || [string match TAPCELL* $master_name]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match $slvt_cells $master_name]} {
    incr slvt
  }
}

# Summarize setup and hold at both corners
set channel [open $report_dir/${stage}_summary.txt w]
set line [format "cells %d, area %.1f um2, SLVT %d (%.1f%%, limit %.0f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_share_limit}]]
puts $line
puts $channel $line
foreach {corner check} {slow max fast min slow min fast max} {
  set slack [sta::worst_slack -corner $corner -$check]
  set total [sta::total_negative_slack -corner $corner -$check]
  set line [format "%-5s %-5s worst slack %8.1f ps  TNS %10.1f ps" $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack $total]
  puts $line
  puts $channel $line
}
close $channel

# Write the worst paths
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_hold_fast.rpt

# Report worst setup slack by register stage
set stage_names {s1_addr s2_read s3_align s4_diff s5_tree1 s6_tree2 s7_acc s8_cmp s9_center}
set channel [open $report_dir/${stage}_stages.txt w]
foreach name $stage_names {
  set pins [get_pins -quiet -hierarchical *${name}*/D]
  if {![llength $pins]} {
    puts $channel [format "%-10s no registers" $name]
    continue
  }
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  puts $channel [format "%-10s %5d endpoints  worst setup slack %8.1f ps" $name [llength $pins] $worst]
}
close $channel

# Report slew, capacitance and fanout violations
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
