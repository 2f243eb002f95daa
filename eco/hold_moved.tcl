# Hold slack that the ECO moved
# FROM and TO are the endpoint lists that scripts/hold_shift.tcl writes for the released database and for the ECO's,
# both with sign-off's parasitics at the fast corner. Every endpoint that the released database holds within NEAR ps
# of zero is listed with its shift, and so is every endpoint that only the ECO has.

set near [expr {[info exists ::env(NEAR)] ? $::env(NEAR) : 20.0}]

proc fail {message} {
  puts "eco_hold: FAIL: $message"
  exit 1
}

# Read an endpoint list
proc read_slacks {path} {
  if {![file exists $path]} {
    fail "no endpoint list $path"
  }
  set channel [open $path]
  set slacks {}
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      close $channel
      fail "unreadable line in $path: $line"
    }
    dict set slacks [lindex $line 0] [lindex $line 1]
  }
  close $channel
  if {![dict size $slacks]} {
    fail "$path lists no endpoint"
  }
  return $slacks
}

set from [read_slacks $::env(FROM)]
set to [read_slacks $::env(TO)]
puts "eco_hold: released $::env(FROM), [dict size $from] endpoints"
puts "eco_hold: ECO      $::env(TO), [dict size $to] endpoints"

# List the endpoints near zero, the most moved first
set rows {}
set moved 0
dict for {endpoint slack} $from {
  if {$slack > $near} {
    continue
  }
  if {[dict exists $to $endpoint]} {
    set after [dict get $to $endpoint]
    set shift [expr {$after - $slack}]
    if {abs($shift) >= 0.05} {
      incr moved
    }
    lappend rows [list $endpoint $slack $after $shift]
  } else {
    lappend rows [list $endpoint $slack "" ""]
  }
}
set rows [lsort -real -index 1 $rows]
puts [format "eco_hold: %d endpoints within %.0f ps of zero in the released database, %d moved by 0.05 ps or more" \
  [llength $rows] $near $moved]
puts [format "  %9s %9s %8s  %s" released ECO shift endpoint]
foreach row $rows {
  lassign $row endpoint slack after shift
  if {$after eq ""} {
    puts [format "  %9.2f %9s %8s  %s (not under the list's window in the ECO)" $slack - - $endpoint]
  } else {
    puts [format "  %9.2f %9.2f %+8.2f  %s" $slack $after $shift $endpoint]
  }
}

# List the ECO's own endpoints
set added [lsort -real -index 1 [lmap {endpoint slack} $to {expr {[dict exists $from $endpoint] ? [continue] : [list $endpoint $slack]}}]]
puts "eco_hold: [llength $added] endpoints only in the ECO's list"
foreach row $added {
  puts [format "  %9s %9.2f %8s  %s" - [lindex $row 1] - [lindex $row 0]]
}
set worst [tcl::mathfunc::min {*}[dict values $to]]
puts [format "eco_hold: worst hold slack of the ECO %.2f ps" $worst]
