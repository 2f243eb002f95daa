# Hold shift between two checkpoints
#
#   DATABASE=build/ime/7_groute.odb SPEF=global_route OUT=groute.txt openroad -exit -no_splash scripts/hold_shift.tcl
#   DATABASE=build/ime/final.odb SPEF=build/signoff/ime/parasitics/FF.spef OUT=final.txt openroad ... (same script)
#   FROM=groute.txt TO=final.txt tclsh scripts/hold_shift.tcl
#
# The first two runs list each endpoint's hold slack at the fast corner with the flow's constraints. The third
# compares the lists on the endpoints that they share.

set window 40.0

# Fail with a message
proc fail {message} {
  puts "hold_shift: FAIL: $message"
  exit 1
}

# Read an endpoint list
proc read_slacks {path} {
  if {![file exists $path]} {
    fail "no endpoint list $path"
  }
  set channel [open $path]
  set slacks {}
  set header ""
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
      set header $line
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      close $channel
      fail "unreadable line in $path: $line"
    }
    dict set slacks [lindex $line 0] [lindex $line 1]
  }
  close $channel
  if {$header eq "" || ![dict size $slacks]} {
    fail "$path holds no endpoints"
  }
  return [list $header $slacks]
}

# Compare two lists
if {[info exists ::env(FROM)]} {
  lassign [read_slacks $::env(FROM)] from_header from
  lassign [read_slacks $::env(TO)] to_header to
  puts "hold_shift: from $::env(FROM) [string range $from_header 2 end]"
  puts "hold_shift: to   $::env(TO) [string range $to_header 2 end]"
  set shifts {}
  set lost 0
  dict for {endpoint slack} $from {
    if {[dict exists $to $endpoint]} {
      lappend shifts [list $endpoint [expr {[dict get $to $endpoint] - $slack}] $slack]
    } else {
      incr lost
    }
  }
  if {![llength $shifts]} {
    fail "the lists share no endpoint"
  }
  set shifts [lsort -real -index 1 $shifts]
  puts [format "hold_shift: %d endpoints under %.0f ps in both lists, %d only in the first" [llength $shifts] $window $lost]

  # Give the shift of all shared endpoints, and of those that the first list holds near the margin
  set near [expr {[info exists ::env(NEAR)] ? $::env(NEAR) : 20.0}]
  foreach {label selection} [list "all" $shifts "first slack under $near ps" \
      [lmap entry $shifts {expr {[lindex $entry 2] < $near ? $entry : [continue]}}]] {
    set count [llength $selection]
    if {!$count} {
      fail "no shared endpoint: $label"
    }
    set values [lmap entry $selection {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    puts [format "hold_shift: %s, %d endpoints: shift mean %+.1f ps, worst %+.1f ps, 0.1%% %+.1f ps, 1%% %+.1f ps, 5%% %+.1f ps, best %+.1f ps" \
      $label $count $mean [lindex $values 0] [lindex $values [expr {$count / 1000}]] [lindex $values [expr {$count / 100}]] \
      [lindex $values [expr {$count / 20}]] [lindex $values end]]
  }
  set values [lmap entry $shifts {lindex $entry 1}]
  foreach {low high} {-100 -10 -10 -5 -5 -2 -2 0 0 2 2 5 5 100} {
    set in 0
    foreach value $values {
      if {$value >= $low && $value < $high} {
        incr in
      }
    }
    puts [format "  shift %+4d to %+4d ps %7d endpoints" $low $high $in]
  }
  puts "hold_shift: the ten endpoints that lost most"
  foreach entry [lrange $shifts 0 9] {
    lassign $entry endpoint shift slack
    puts [format "  %+6.1f ps  from %6.1f ps  %s" $shift $slack $endpoint]
  }
  exit 0
}

# List one checkpoint's endpoints
source flow/settings.tcl
foreach name {DATABASE SPEF OUT} {
  if {![info exists ::env($name)]} {
    fail "set $name"
  }
}
define_corners fast
foreach lib [concat $corner_libs(fast) $slvt_libs(fast) $macro_libs] {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $flow_sdc
if {$::env(SPEF) eq "global_route"} {
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -global_routing
} elseif {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  fail "no SPEF $::env(SPEF)"
}
set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window]
set channel [open $::env(OUT) w]
puts $channel "# [file tail $::env(DATABASE)] with [file tail $::env(SPEF)], fast corner, hold slack in ps"
foreach path_end $path_ends {
  puts $channel [format "%s %.2f" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
}
close $channel
puts "hold_shift: [llength $path_ends] endpoints under $window ps written to $::env(OUT)"
