# Gate-level patch on the released database
source flow/common.tcl
read_db $::env(RELEASED_DB)
file mkdir $build_dir/reports

# Patch the netlist
source eco/step_limit.tcl

# Keep the list of nets to route and the spare cells used
set channel [open $build_dir/eco_nets.txt w]
puts $channel [join [lsort $touched] "\n"]
close $channel
set channel [open $build_dir/reports/eco_spares.txt w]
puts $channel [format "%-24s %-6s %-22s %s" cell group master use]
foreach entry $spare_used {
  puts $channel [format "%-24s %-6s %-22s %s" {*}$entry]
}
close $channel

# Keep the do-not-touch marks, which the DEF of the routing sessions does not carry
set channel [open $build_dir/eco_dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel [list inst [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $channel [list net [$net getName]]
  }
}
close $channel

# Remove the wiring of every net whose pins changed
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Save the patched database, and its DEF for the routing session
save_checkpoint 10_eco_netlist
write_def $build_dir/10_eco_netlist.def
