# Clock report
source flow/common.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
set report_dir $build_dir/reports
file mkdir $report_dir

# Read one corner alone, so that pin properties are that corner's
define_corners $corner
if {$corner eq "typical"} {
  set libs $typical_libs
} else {
  set libs [concat $corner_libs($corner) $slvt_libs($corner)]
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_wire_parasitics
estimate_stage_parasitics $stage

# Take the latency midway between early and late
proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# Measure every register clock pin
set flop_latency {}
set sram_latency {}
set worst_slew 0
set worst_slew_pin ""
set slew_misses 0
foreach pin [all_registers -clock $::clock_name -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]

  # Skip the clock gates, which are no sinks of the tree
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
  if {$slew > $clock_slew_limit} {
    incr slew_misses
  }
  if {[get_property $cell ref_name] in $macro_masters} {
    dict set sram_latency $name [latency $pin]
  } else {
    dict set flop_latency $name [latency $pin]
  }
}
set values [dict values $flop_latency]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]

# Find the registers on the data ports' paths
# Walk forward from the input ports and back from the output ports through logic, stopping at registers.
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set found {}
  set pending {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend pending [list [$bterm getNet] [$bterm getIoType]]
      }
    }
  }
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net direction
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $direction,[$net getName]]} {
      continue
    }
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set toward [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$toward} {
        continue
      }
      if {[$master isSequential] || [$master isBlock]} {
        dict set found [string map {\\ {}} [$inst getName]] 1
        continue
      }
      foreach other [$inst getITerms] {
        set onward [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$onward && [$other getNet] ne "NULL"} {
          lappend pending [list [$other getNet] $direction]
        }
      }
    }
  }
  return $found
}
set port_cells [port_registers $data_ports]
set port_offset 0
set port_offset_pin ""
set port_count 0
dict for {name value} $flop_latency {
  if {![dict exists $port_cells [file dirname $name]]} {
    continue
  }
  incr port_count
  if {abs($value - $mean) > $port_offset} {
    set port_offset [expr {abs($value - $mean)}]
    set port_offset_pin $name
  }
}

# Write the report
set channel [open $report_dir/${stage}_clock_${corner}.txt w]
puts $channel [format "%s corner, %d register clock pins" $corner [llength $values]]
puts $channel [format "latency min %.1f mean %.1f max %.1f ps, skew %.1f ps" $earliest $mean $latest [expr {$latest - $earliest}]]
puts $channel [format "port registers %d, farthest from the mean %.1f ps (%s)" $port_count $port_offset $port_offset_pin]
puts $channel [format "clock pin slew max %.1f ps (%s), %d pins over %.0f ps" $worst_slew $worst_slew_pin $slew_misses $clock_slew_limit]
dict for {name value} $sram_latency {
  puts $channel [format "SRAM %s latency %.1f ps, %+.1f ps from the mean" $name $value [expr {$value - $mean}]]
}
close $channel
puts [exec cat $report_dir/${stage}_clock_${corner}.txt]
