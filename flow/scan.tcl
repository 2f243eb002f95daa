# Scan flop swap
source flow/common.tcl
open_checkpoint 3_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# Swap every flop that has a scan twin
# OpenROAD's scan_replace crashes on this kit, so each flop is rebuilt under its own name with the same connections.
# The reset synchronizer's two stages stay plain flops, so that no chain passes through a synchronizer.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  if {[string match "u_reset_sync.*" [$inst getName]]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Plan the chains
# They are stitched after global placement, when the flops have places.
puts [format "Plan %d chains of %d or %d flops" $scan_chain_count [expr {$swapped / $scan_chain_count}] [expr {($swapped + $scan_chain_count - 1) / $scan_chain_count}]]

# Report the registers left without scan
set scan_masters [dict values $scan_twins]
foreach register [all_registers -cells] {
  set master_name [get_property $register ref_name]
  if {$master_name ni [concat $scan_masters $macro_masters]} {
    puts "Not scanned: [get_full_name $register] ($master_name)"
  }
}

# Connect the new cells' supplies
global_connect
save_checkpoint 4_scan
