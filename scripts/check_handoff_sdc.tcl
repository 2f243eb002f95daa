# Hand-off SDC check
source flow/settings.tcl
source scripts/simulation.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/ime/final.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/ime/handoff"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks"}]
set modes {func shift}
set tolerance 1.0
set session_seconds 1800

proc default_spef {corner} {
  if {[info exists ::env(SPEF)]} {
    return $::env(SPEF)
  }
  return build/signoff/ime/parasitics/[dict get {slow SS fast FF} $corner].spef
}

# Time every port under one SDC, in this session
proc measure_ports {} {
  global corner database parasitics corner_libs slvt_libs macro_libs platform_dir clock_port
  set mode $::env(CHECK_MODE)
  set source $::env(CHECK_SOURCE)
  set sdc $::env(CHECK_SDC)
  set result $::env(CHECK_RESULT)

  # Read the corner's Liberty and the database
  # The kit's cells carry timing groups on output pins, and the SRAMs' one view stands in at every corner.
  suppress_message STA 1212
  suppress_message STA 1140
  foreach lib [concat $corner_libs($corner) $slvt_libs($corner) $macro_libs] {
    read_liberty $lib
  }
  read_db $database

  # Annotate parasitics
  switch $parasitics {
    spef {
      set spef [default_spef $corner]
      set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
      sta::set_path_divider $divider
      read_spef $spef
      sta::set_path_divider /
    }
    placement {
      source $platform_dir/setRC.tcl
      estimate_parasitics -placement
    }
  }

  # Time recovery and removal too
  set ::sta_recovery_removal_checks_enabled 1

  # Read the SDC
  # Only the sign-off constraints look at clock_tree_built. The hand-off file must stand without it.
  if {$source eq "sign-off"} {
    set clock_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
    set ::clock_tree_built [expr {[llength [$clock_net getITerms]] <= 64}]
  }
  read_sdc $sdc
  puts "check_handoff_sdc: $mode, $source, read $sdc"

  # Leave out the clock sources
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }

  # Find each signal port's worst setup and hold path
  set ports {}
  foreach port [get_ports *] {
    if {[get_property $port direction] in {input output bidirect}} {
      lappend ports [get_full_name $port]
    }
  }
  set ports [lsort -dictionary $ports]
  set channel [open $result.partial w]
  set count 0
  foreach name $ports {
    set port [get_ports $name]
    set direction [get_property $port direction]
    set slacks {}
    if {$name in $clock_ports} {
      set direction clock
      set slacks {none none}
    } else {
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach delay {max min} {
        set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
        lappend slacks [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
      }
    }
    puts $channel [list $name $direction {*}$slacks]
    incr count
    if {$count % 100 == 0} {
      puts "check_handoff_sdc: $mode, $source, $count of [llength $ports] ports"
    }
  }
  puts $channel [list end $count]
  close $channel
  file rename -force $result.partial $result
  puts "check_handoff_sdc: $mode, $source, all [llength $ports] ports timed"
}

# Refuse a hand-off file that needs anything beyond plain SDC
proc check_standalone {path} {
  set file [open $path]
  set command ""
  set count 0
  foreach line [split [read $file] "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} {
      continue
    }
    regexp {^(\S+)} $text -> verb
    if {![regexp {^(create_|set_)[a-z_]+$} $verb]} {
      error "$path is not plain SDC: $verb in $text"
    }
    foreach {match name} [regexp -all -inline {\[([a-z_]+)} $text] {
      if {![regexp {^(get_[a-z_]+|all_[a-z_]+|current_design)$} $name]} {
        error "$path is not plain SDC: $name in $text"
      }
    }
    incr count
  }
  close $file
  if {$command ne ""} {
    error "$path ends in an incomplete command"
  }
  if {!$count} {
    error "$path holds no constraint"
  }
  return $count
}

# Read a session's port slacks
proc read_slacks {path} {
  if {![file exists $path]} {
    error "the session wrote no $path"
  }
  set file [open $path]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  set slacks {}
  foreach line [lrange $lines 0 end-1] {
    if {[llength $line] != 4} {
      error "cannot read line '$line' of $path"
    }
    dict set slacks [lindex $line 0] [lrange $line 1 end]
  }
  if {[lindex $lines end] ne [list end [dict size $slacks]]} {
    error "$path is incomplete"
  }
  return $slacks
}

proc run_check {} {
  global corner database parasitics handoff_dir out_dir modes tolerance session_seconds

  # Check the inputs
  if {$corner ni {slow fast}} {
    error "CORNER must be slow or fast, not $corner"
  }
  if {![file exists $database]} {
    error "no database $database"
  }
  switch $parasitics {
    spef {
      set spef [default_spef $corner]
      if {![file exists $spef]} {
        error "no SPEF $spef, run signoff first or choose PARASITICS=placement"
      }
      if {[file mtime $spef] < [file mtime $database]} {
        error "$spef is older than $database"
      }
      set figure "parasitics from $spef"
    }
    placement {
      set figure "parasitics estimated from placement"
    }
    default {
      error "PARASITICS must be spef or placement, not $parasitics"
    }
  }
  puts "check_handoff_sdc: $database at $corner, $figure"
  set session_dir $out_dir/handoff_sdc_$corner
  file mkdir $session_dir
  foreach mode $modes {
    set path $handoff_dir/ime_top_${mode}_$corner.sdc
    if {![file exists $path]} {
      error "no hand-off SDC $path"
    }

    # Check that it was written from this database
    set file [open $path]
    set header [read $file 1000]
    close $file
    if {![regexp -line {^# Generated by \S+ from \S+ on (\S+)$} $header -> source_database]} {
      error "$path does not name its database"
    }
    if {[file normalize $source_database] ne [file normalize $database]} {
      error "$path was written from $source_database, not from $database"
    }
    if {[file mtime $path] < [file mtime $database]} {
      error "$path is older than $database"
    }
    puts "check_handoff_sdc: $path holds [check_standalone $path] plain SDC commands"
  }

  # Time the ports in a fresh session for each mode and SDC
  # The sign-off helper's reference pins can't be removed from a session, so no session reads a second SDC.
  set ::env(CORNER) $corner
  set ::env(DATABASE) $database
  set ::env(PARASITICS) $parasitics
  set report [open $session_dir/port_slack.txt w]
  set verdicts {}
  set failures 0
  foreach mode $modes {
    foreach {source sdc} [list sign-off constraints/ime_$mode.sdc hand-off $handoff_dir/ime_top_${mode}_$corner.sdc] {
      set ::env(CHECK_MODE) $mode
      set ::env(CHECK_SOURCE) $source
      set ::env(CHECK_SDC) $sdc
      set ::env(CHECK_RESULT) $session_dir/${mode}_$source.txt
      file delete $::env(CHECK_RESULT)
      puts "check_handoff_sdc: $mode at $corner under $sdc, new session"
      run_tool "$mode $source session" $session_seconds $session_dir/${mode}_$source.log {} \
        "openroad -exit -no_splash -threads 4 scripts/check_handoff_sdc.tcl"
      set slacks($source) [read_slacks $::env(CHECK_RESULT)]
    }

    # Compare port by port
    set line [format "%-18s %-9s %12s %12s %12s %12s %10s" port direction "setup s-o" "setup h-o" "hold s-o" "hold h-o" "difference"]
    puts $report "$mode at $corner, slack in ps, sign-off SDC (s-o) against hand-off SDC (h-o)"
    puts $report $line
    set largest 0.0
    set largest_at "all equal"
    set timed 0
    set untimed 0
    set faults {}
    set ports [lsort -dictionary -unique [concat [dict keys $slacks(sign-off)] [dict keys $slacks(hand-off)]]]
    foreach port $ports {
      if {![dict exists $slacks(sign-off) $port] || ![dict exists $slacks(hand-off) $port]} {
        lappend faults "$port is missing under one SDC"
        continue
      }
      lassign [dict get $slacks(sign-off) $port] direction setup_signoff hold_signoff
      lassign [dict get $slacks(hand-off) $port] direction_handoff setup_handoff hold_handoff
      if {$direction ne $direction_handoff} {
        lappend faults "$port is $direction under the sign-off SDC and $direction_handoff under the hand-off SDC"
      }
      if {"$setup_signoff $hold_signoff $setup_handoff $hold_handoff" eq "none none none none"} {
        incr untimed
      }
      set difference 0.0
      foreach check {setup hold} signoff [list $setup_signoff $hold_signoff] handoff [list $setup_handoff $hold_handoff] {
        if {$signoff eq "none" && $handoff eq "none"} {
          continue
        }
        if {$signoff eq "none" || $handoff eq "none"} {
          lappend faults "$port has $check paths under only the [expr {$signoff eq "none" ? "hand-off" : "sign-off"}] SDC"
          continue
        }
        incr timed
        set gap [expr {abs($handoff - $signoff)}]
        set difference [expr {max($difference, $gap)}]
        if {$gap > $largest} {
          set largest $gap
          set largest_at "$port $check"
        }
        if {$gap > $tolerance} {
          lappend faults [format "%s %s slack %.2f ps under the sign-off SDC and %.2f ps under the hand-off SDC" $port $check $signoff $handoff]
        }
      }
      puts $report [format "%-18s %-9s %12s %12s %12s %12s %10.3f" $port $direction $setup_signoff $setup_handoff $hold_signoff $hold_handoff $difference]
    }
    puts $report ""

    # Judge the mode
    set figure [format "%s: %d ports, %d without paths under both, %d slacks compared, largest difference %.3f ps (%s)" \
      $mode [llength $ports] $untimed $timed $largest $largest_at]
    if {!$timed} {
      lappend faults "no port path is timed"
    }
    foreach fault [lrange $faults 0 19] {
      puts "check_handoff_sdc: $mode: $fault"
    }
    if {[llength $faults] > 20} {
      puts "check_handoff_sdc: $mode: [expr {[llength $faults] - 20}] more differences in $session_dir/port_slack.txt"
    }
    if {[llength $faults]} {
      append figure ", [llength $faults] differences"
      incr failures
    }
    puts "check_handoff_sdc: $figure"
    lappend verdicts $figure
  }
  close $report
  puts "check_handoff_sdc: port slack table in $session_dir/port_slack.txt"
  return [list [expr {$failures == 0}] "$corner, [join $verdicts {; }], limit $tolerance ps"]
}

# Run a session's timing when called for one
if {[info exists ::env(CHECK_SDC)]} {
  measure_ports
  exit
}

if {[catch run_check result]} {
  puts "check_handoff_sdc: FAIL, could not run: $result"
  exit 1
}
lassign $result passed figure
puts "check_handoff_sdc: [expr {$passed ? "PASS" : "FAIL"}], $figure"
exit [expr {!$passed}]
