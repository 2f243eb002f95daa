# Final database of the ECO from the spliced DEF
source flow/common.tcl
set base [expr {[file exists $build_dir/eco_base.def] ? "$build_dir/eco_base.def" : "$build_dir/10_eco_netlist.def"}]
exec $::env(PYTHON_EXE) eco/splice.py --patched $base --routed $build_dir/11_eco_route.def \
  --nets $build_dir/eco_routed.txt --out $build_dir/final.def.partial >@ stdout 2>@ stderr
read_physical_views
read_def $build_dir/final.def.partial
set block [ord::get_db_block]
set check_strips 4
set check_overlap 1000
set repeat_reach 1000
set eco_layers {M1 M2 M3 M4 M5 V0 V1 V2 V3 V4}
source eco/wire_layers.tcl

# Mark again what the released database marks do-not-touch, the spare cells and their tie nets
set channel [open $build_dir/eco_dont_touch.txt]
set marked 0
while {[gets $channel line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "eco: no $kind $name to mark do-not-touch"
  }
  $object setDoNotTouch 1
  incr marked
}
close $channel
puts "eco: $marked cells and nets marked do-not-touch"

# Refuse open nets
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

# Check the routed block with the router's own rules, now that every net is regular again
# Each violation that involves a net that the ECO routed, in this round or an earlier one, becomes a guard, and
# its nets are routed again in the next round.
set channel [open $build_dir/eco_changed.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  set routed($name) 1
}
close $channel
set reroute {}

# Read the guards of earlier rounds: a violation that comes back near one frees the held signal net as well, and
# a clock net stays held
set earlier {}
if {[file exists $build_dir/eco_guards.txt]} {
  set channel [open $build_dir/eco_guards.txt]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] == 5} {
      lappend earlier $line
    }
  }
  close $channel
}

# The released blocks hold some 330 end-of-line violations of these kinds within one net and a few between two, and
# pass sign-off's routing check, so one within a net is not guarded. One between an ECO net and another is: sign-off's
# routing check failed the first 1.25 GHz record build on such a one, which this check had found and let pass.
set stock_kinds {Lef58EolKeepOut Lef58SpacingEndOfLine}
# The check runs in four strips, since the whole die at once takes 26 GB.
set die [$block getDieArea]
set text ""
for {set strip 0} {$strip < $check_strips} {incr strip} {
  set x1 [expr {[$die xMin] + $strip * [$die dx] / $check_strips - ($strip > 0 ? $check_overlap : 0)}]
  set x2 [expr {[$die xMin] + ($strip + 1) * [$die dx] / $check_strips}]
  set report $build_dir/reports/11_eco_check_$strip.rpt
  drt::check_drc -box [list $x1 [$die yMin] $x2 [$die yMax]] -output_file $report -marker_name eco_$strip
  set channel [open $report]
  append text [read $channel]
  close $channel
}
set guards {}
foreach violation [lrange [split [string map {"violation type:" "\x01"} $text] "\x01"] 1 end] {
  set kind [string trim [lindex [split $violation "\n"] 0]]
  set nets [lmap source [regexp -all -inline {net:\S+} $violation] {string range $source 4 end}]
  set ours [lmap name $nets {expr {[info exists routed($name)] ? $name : [continue]}}]
  if {![llength $ours] || ($kind in $stock_kinds && [llength [lsort -unique $nets]] < 2)} {
    continue
  }
  lappend reroute {*}$ours
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $violation -> x1 y1 x2 y2 layer]} {
    error "eco: unread violation: $violation"
  }
  set units [$block getDbUnitsPerMicron]
  foreach guard $earlier {
    lassign $guard guard_layer gx1 gy1 gx2 gy2
    if {$guard_layer eq $layer && abs(($gx1 + $gx2) / 2.0 - ($x1 + $x2) * $units / 2.0) < $repeat_reach &&
        abs(($gy1 + $gy2) / 2.0 - ($y1 + $y2) * $units / 2.0) < $repeat_reach} {
      foreach name $nets {
        set held [$block findNet $name]
        if {![info exists routed($name)] && [$held getSigType] ne "CLOCK" && [wiring_below $held $eco_layers]} {
          lappend reroute $name
          puts "eco: $name is freed, since the violation came back"
        }
      }
      break
    }
  }
  lappend guards [list $layer [expr {round($x1 * $units) - 1}] [expr {round($y1 * $units) - 1}] \
    [expr {round($x2 * $units) + 1}] [expr {round($y2 * $units) + 1}]]
  puts "eco: $kind on $layer at $x1 $y1 between [join $nets { and }]"
}
set channel [open $build_dir/eco_guards_new.txt w]
puts -nonewline $channel [join $guards "\n"]
close $channel
set channel [open $build_dir/eco_reroute_new.txt w]
puts -nonewline $channel [join [lsort -unique $reroute] "\n"]
close $channel
puts "eco: [llength $guards] violations involve the ECO's nets"

# Save the final database and its DEF
save_checkpoint final
file rename -force $build_dir/final.def.partial $build_dir/final.def
