# Hold and setup shift between two checkpoints
#
#   DATABASE=build/ime/7_groute.odb SPEF=global_route OUT=groute.txt SETUP_OUT=groute_setup.txt \
#     openroad -exit -no_splash scripts/hold_shift.tcl
#   DATABASE=build/ime/final.odb SPEF=build/signoff/ime/parasitics/FF.spef SPEF_SLOW=build/signoff/ime/parasitics/SS.spef \
#     OUT=final.txt SETUP_OUT=final_setup.txt openroad ... (same script)
#   FROM=groute.txt TO=final.txt tclsh scripts/hold_shift.tcl
#   CHECK=setup FROM=groute_setup.txt TO=final_setup.txt tclsh scripts/hold_shift.tcl
#
# The first two runs list each endpoint's hold slack at the fast corner and its setup slack at the slow corner with
# the flow's constraints. The others compare two lists on the endpoints that they share.

set window 100.0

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
  source flow/settings.tcl
  set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "hold"}]
  switch $check {
    hold {
      set center $hold_margin
      set near 20.0
    }
    setup {
      set center 0.0
      set near 50.0
    }
    default {
      fail "CHECK is hold or setup, not $check"
    }
  }
  if {[info exists ::env(NEAR)]} {
    set near $::env(NEAR)
  }
  lassign [read_slacks $::env(FROM)] from_header from
  lassign [read_slacks $::env(TO)] to_header to
  if {![string match "* $check slack *" $from_header] || ![string match "* $check slack *" $to_header]} {
    fail "the lists do not both hold $check slack"
  }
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
  puts [format "hold_shift: %s, %d endpoints under %.0f ps in both lists, %d only in the first" $check \
    [llength $shifts] $window $lost]

  # Give the shift of all shared endpoints, and of those that the first list holds near the margin
  # For hold, each class of endpoint is also given near its own repair margin: scan inputs near the scan links'
  # margin, SRAM inputs and other endpoints near the general one.
  set label [format "first slack within %.0f ps of %.0f ps" $near $center]
  set selections [list "all" $shifts $label \
    [lmap entry $shifts {expr {abs([lindex $entry 2] - $center) <= $near ? $entry : [continue]}}]]
  if {$check eq "hold"} {
    foreach {class pattern class_center} [list "scan inputs" */SI $scan_hold_margin "SRAM inputs" *.u_macro/* $hold_margin] {
      lappend selections [format "%s, first slack within %.0f ps of %.0f ps" $class $near $class_center] \
        [lmap entry $shifts {expr {[string match $pattern [lindex $entry 0]] && abs([lindex $entry 2] - $class_center) <= $near ? $entry : [continue]}}]
    }
    lappend selections [format "other endpoints, first slack within %.0f ps of %.0f ps" $near $hold_margin] \
      [lmap entry $shifts {expr {![string match */SI [lindex $entry 0]] && ![string match *.u_macro/* [lindex $entry 0]] && abs([lindex $entry 2] - $hold_margin) <= $near ? $entry : [continue]}}]
  }
  foreach {label selection} $selections {
    set count [llength $selection]
    if {!$count} {
      fail "no shared endpoint: $label"
    }
    set values [lmap entry $selection {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    puts [format "hold_shift: %s %s, %d endpoints: shift mean %+.1f ps, worst %+.1f ps, 0.1%% %+.1f ps, 1%% %+.1f ps, 5%% %+.1f ps, best %+.1f ps" \
      $check $label $count $mean [lindex $values 0] [lindex $values [expr {$count / 1000}]] \
      [lindex $values [expr {$count / 100}]] [lindex $values [expr {$count / 20}]] [lindex $values end]]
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
source flow/common.tcl
foreach name {DATABASE SPEF OUT SETUP_OUT} {
  if {![info exists ::env($name)]} {
    fail "set $name"
  }
}
read_timing_views
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $flow_sdc

# Estimate from the global routes, or read the extracted parasitics for each corner
# RC_FILE names other wire values for a trial, read after the flow's own.
if {$::env(SPEF) eq "global_route"} {
  set_wire_parasitics
  if {[info exists ::env(RC_FILE)]} {
    source $::env(RC_FILE)
  }
  estimate_parasitics -global_routing
  set sources [dict create fast global_route slow global_route]
} else {
  if {![info exists ::env(SPEF_SLOW)]} {
    fail "set SPEF_SLOW"
  }
  foreach {corner path} [list fast $::env(SPEF) slow $::env(SPEF_SLOW)] {
    if {![file exists $path]} {
      fail "no SPEF $path"
    }
    read_spef -corner $corner $path
  }
  set sources [dict create fast [file tail $::env(SPEF)] slow [file tail $::env(SPEF_SLOW)]]
}

# Write hold at the fast corner and setup at the slow corner
foreach {check corner delay path} [list hold fast min $::env(OUT) setup slow max $::env(SETUP_OUT)] {
  set path_ends [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $window]
  set channel [open $path w]
  puts $channel "# [file tail $::env(DATABASE)] with [dict get $sources $corner], $corner corner, $check slack in ps"
  foreach path_end $path_ends {
    puts $channel [format "%s %.2f" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  close $channel
  puts "hold_shift: [llength $path_ends] $check endpoints under $window ps written to $path"
}
