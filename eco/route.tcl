# Route the ECO's nets with every other wire held
# The detailed router moves neighbours and clock trunks, whatever their wire type. In this scratch session, read
# from the DEF because the router stops on a database so converted, every routed net that the ECO leaves alone
# becomes a special net whose shapes are special wires, which the router keeps as they are. Only the nets that the
# ECO touched stay regular and get routed. Their wiring is written out for eco/splice.tcl.
source flow/common.tcl
set eco_layers {M1 M2 M3 M4 M5 V0 V1 V2 V3 V4}
set eco_route_layers M2-M5
set eco_route_iterations 12

source eco/wire_layers.tcl

read_physical_views
# Start from the patched DEF, or in a later round from the last round's spliced DEF
set base [expr {[file exists $build_dir/eco_base.def] ? "$build_dir/eco_base.def" : "$build_dir/10_eco_netlist.def"}]
read_def $base
set block [ord::get_db_block]
set report_dir $build_dir/reports

# Read the nets to route in this round
# The first round routes every net that the ECO touched. A later round routes only the nets that broke a rule in
# the last one, and any routed net of the released block that blocked a new pin, provided its wiring stays below
# M6. Every other net keeps its wiring.
set channel [open $build_dir/eco_reroute.txt]
set eco_nets [lsearch -all -inline -not -exact [lsort -unique [split [string trim [read $channel]] "\n"]] ""]
close $channel
puts "eco: round from [file tail $base], [llength $eco_nets] nets to route"
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the patched database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {![wiring_below $net $eco_layers]} {
      error "eco: $name is wired above M5, so it cannot be routed again"
    }
    odb::dbWire_destroy $wire
    puts "eco: $name is routed again"
  }
  set routed($name) 1
}

# Hold every other routed net as special shapes
set path [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [info exists routed([$net getName])]} {
    continue
  }
  if {![wiring_below $net $eco_layers]} {
    set above([$net getName]) 1
  }
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::new_dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        if {[$box getTechVia] ne "NULL"} {
          odb::dbSBox_create $special [$box getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $special [$box getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $special [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held, [llength $eco_nets] to route"

# Guard the places where a routed net of an earlier round came too near a held wire
# The router keeps the plain spacing to a special wire but not every rule, such as the corner-to-corner spacing of
# M2 and M3, which the check of the spliced block finds. Each such place becomes a routing obstruction on its
# layer, which the router keeps its spacing from in this round.
set guards 0
if {[file exists $build_dir/eco_guards.txt]} {
  set channel [open $build_dir/eco_guards.txt]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    incr guards
  }
  close $channel
}
puts "eco: $guards guards from earlier rounds"

# Route the touched nets on M2 to M5
set_routing_layers -signal $eco_route_layers -clock $eco_route_layers
set_global_routing_layer_adjustment $eco_route_layers $route_adjustment
global_route -allow_congestion -verbose
detailed_route \
  -output_drc $report_dir/11_eco_route_drc.rpt \
  -output_maze $build_dir/logs/11_eco_route_maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter $eco_route_iterations \
  -verbose 1

# Name the held nets that still short or crowd a routed one, for the next round
# Other violations, such as those against a guard, are left to the check of the spliced block. A held net wired
# above M5 cannot be routed again and stays held: the 1.25 GHz ECO of a21ade8 stopped in round 6 on net3135.
set blockers {}
set violations 0
set channel [open $report_dir/11_eco_route_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
  if {![regexp {srcs:(.*)} $line -> sources]} {
    continue
  }
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set name [string range $source 4 end]
    if {![info exists routed($name)] && ![info exists above($name)] && [$block findNet $name] ne "NULL" &&
        $name ni {VDD VSS}} {
      lappend blockers $name
    }
  }
}
close $channel
set channel [open $build_dir/eco_blockers.txt w]
puts -nonewline $channel [join [lsort -unique $blockers] "\n"]
close $channel
puts "eco: $violations violations, [llength [lsort -unique $blockers]] held nets block the routed ones: [lsort -unique $blockers]"

# Write the routed nets for the splice
set channel [open $build_dir/eco_routed.txt w]
puts $channel [join $eco_nets "\n"]
close $channel
write_def $build_dir/11_eco_route.def
