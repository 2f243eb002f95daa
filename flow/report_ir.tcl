# Static drop estimate
source flow/common.tcl
set stage $::env(STAGE)
open_checkpoint $stage
read_sdc $flow_sdc
set_wire_parasitics
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir

# Take the specification's SRAM power
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master_name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master_name] / 1000.0}]
  }
}

# Feed both nets over the whole of their M9 pins at the slow corner
# Cell power rests on the default switching activity until the bench gives a workload.
report_power -corner slow > $report_dir/${stage}_power.rpt
set_pdnsim_net_voltage -net $supply_net -voltage $slow_voltage
set_pdnsim_net_voltage -net $ground_net -voltage 0
foreach net [list $supply_net $ground_net] {
  analyze_power_grid -net $net -corner slow -source_type FULL -voltage_file $report_dir/${stage}_voltage_$net.csv
}
