# Hand-off constraints
source flow/common.tcl
set view_dir $build_dir/handoff
set session_dir $build_dir/handoff_sdc
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final.odb"}]
set spef(slow) [expr {[info exists ::env(SPEF_SLOW)] ? $::env(SPEF_SLOW) : "build/signoff/$signoff_name/parasitics/SS.spef"}]
set spef(fast) [expr {[info exists ::env(SPEF_FAST)] ? $::env(SPEF_FAST) : "build/signoff/$signoff_name/parasitics/FF.spef"}]
set signoff_sum [expr {[info exists ::env(SIGNOFF_SUM)] ? $::env(SIGNOFF_SUM) : "$build_dir/logs/signoff.odb.sha256"}]
set modes {func shift}

# Refuse a database without sign-off's parasitics
# The sign-off recipe records the sum of the database that it read; a file date cannot tell.
if {![info exists ::env(HANDOFF_SESSION)]} {
  foreach path [list $database $spef(slow) $spef(fast) $signoff_sum] {
    if {![file exists $path]} {
      puts stderr "handoff_sdc: error: no $path, run the sign-off command first"
      exit 1
    }
  }
  set channel [open $signoff_sum]
  set recorded [lindex [read $channel] 0]
  close $channel
  if {$recorded ne [lindex [exec sha256sum $database] 0]} {
    puts stderr "handoff_sdc: error: $database is not the database that sign-off read ($signoff_sum)"
    exit 1
  }
}

# Commands that may reach the hand-off file
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
  set_case_analysis set_driving_cell set_load set_timing_derate set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_max_fanout set_max_transition set_max_capacitance
}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks current_design}

# Apply the sign-off constraints and write them resolved
# Each command runs here in order, as read_sdc would run it, so at_mean_arrival measures the tree at the
# same point as in sign-off. Variables are written as their values, or as the query that set them.
proc resolve_lines {lines channel} {
  global sdc_commands sdc_queries
  set command ""
  foreach line $lines {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set text [string trim $command]
    set command ""

    # Copy comments and blank lines
    if {$text eq "" || [string index $text 0] eq "#"} {
      write_line $channel $text
      continue
    }

    regexp {^(\S+)} $text -> verb
    switch $verb {
      source {
        # Inline a project SDC, and run a helper without writing it
        set path [lindex $text 1]
        if {[file extension $path] eq ".sdc"} {
          resolve_file $path $channel
        } else {
          uplevel #0 $text
          puts "handoff_sdc: sourced $path, none of its code is written"
        }
      }
      set {
        # Keep a variable's written form
        if {![regexp {^set\s+(\w+)\s+(.*)$} $text -> name value]} {
          error "unexpected set: $text"
        }
        allow_only $value [concat $sdc_queries expr at_mean_arrival]
        set result [uplevel #0 $text]
        if {[regexp {^\[at_mean_arrival (\S+)\]$} $value -> clock]} {
          set index [lsearch -exact $result -reference_pin]
          set ::reference_pin [expr {$index < 0 ? "" : [get_full_name [lindex $result $index+1]]}]
          set ::reference_mean [mean_clock_arrival $clock]
          write_line $channel "#@reference"
          set ::written($name) [plain_words $result]
        } elseif {[regexp {^\[(get_\w+|all_\w+|current_design)[ \]]} $value]} {
          set ::written($name) [substitute $value]
        } else {
          set ::written($name) [plain_words $result]
        }
      }
      if {
        # Write the branch that applies in this session
        if {[llength $text] != 3} {
          error "only a plain if without else is resolved: $text"
        }
        if {[uplevel #0 [list expr [lindex $text 1]]]} {
          resolve_lines [split [string trim [lindex $text 2]] "\n"] $channel
        }
      }
      default {
        if {$verb ni $sdc_commands} {
          error "$verb is not a constraint that the hand-off writes"
        }
        allow_only $text $sdc_queries
        uplevel #0 $text
        write_line $channel [substitute $text]
      }
    }
  }
  if {$command ne ""} {
    error "incomplete command at the end: $command"
  }
}

proc resolve_file {path channel} {
  set file [open $path]
  set lines [split [read -nonewline $file] "\n"]
  close $file

  # Drop the title of an inlined file
  if {[string index [lindex $lines 0] 0] eq "#"} {
    set lines [lrange $lines 1 end]
  }
  resolve_lines $lines $channel
}

# Write a line, but never two blank lines in a row
set blank_before 1
proc write_line {channel text} {
  if {$text eq "" && $::blank_before} {
    return
  }
  set ::blank_before [expr {$text eq ""}]
  puts $channel $text
}

# Refuse commands in brackets other than the allowed ones
proc allow_only {text allowed} {
  foreach {match name} [regexp -all -inline {\[([a-z_]+)} $text] {
    if {$name ni $allowed} {
      error "unexpected command $name in: $text"
    }
  }
}

# Write a value as plain SDC
# Timing objects become queries by full name. Each name must find its own object again.
proc plain_words {value} {
  set words {}
  foreach word $value {
    if {[regexp {^_[0-9a-f]+_p_(Pin|Port|Clock)$} $word -> type]} {
      set query [dict get {Pin get_pins Port get_ports Clock get_clocks} $type]
      set name [get_full_name $word]
      if {[$query -quiet $name] ne $word} {
        error "$query {$name} does not find the object again"
      }
      lappend words "\[$query {$name}\]"
    } elseif {[string is double -strict $word] && $word == round($word)} {
      lappend words [expr {round($word)}]
    } else {
      lappend words $word
    }
  }
  return [join $words]
}

# Replace variables by their written form
proc substitute {text} {
  set resolver [interp create -safe]
  foreach name [array names ::written] {
    $resolver eval [list set $name $::written($name)]
  }
  set text [string map [list "\{*\}\$" "\$"] $text]
  set failed [catch {$resolver eval [list subst -nocommands -nobackslashes $text]} result]
  interp delete $resolver
  if {$failed} {
    error "cannot resolve $text: $result"
  }
  return $result
}

# Resolve one mode at one corner, as a sign-off session does
proc resolve_session {mode corner} {
  global database spef session_dir corner_libs slvt_libs macro_libs platform_dir clock_port

  # Read the corner's Liberty and the database
  foreach lib [concat $corner_libs($corner) $slvt_libs($corner) $macro_libs] {
    read_liberty $lib
  }
  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database

  # Propagate the clock once a tree drives it
  # Before clock tree synthesis the clock port's net reaches every register and clock gate.
  set clock_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  set ::clock_tree_built [expr {[llength [$clock_net getITerms]] <= 64}]

  # Annotate the sign-off parasitics
  set divider [lindex [exec grep -m1 DIVIDER $spef($corner)] 1]
  sta::set_path_divider $divider
  read_spef $spef($corner)
  sta::set_path_divider /
  set parasitics "from $spef($corner)"
  puts "handoff_sdc: $mode at $corner, clock tree [expr {$::clock_tree_built ? "built" : "not built"}], parasitics $parasitics"

  # Resolve the mode's constraints
  set ::reference_pin ""
  set ::reference_mean ""
  set channel [open $session_dir/${mode}_$corner.sdc w]
  resolve_file constraints/ime_$mode.sdc $channel
  close $channel
  if {$::reference_mean eq ""} {
    error "constraints/ime_$mode.sdc never calls at_mean_arrival"
  }
  puts "handoff_sdc: $mode at $corner, mean clock arrival [format %.1f $::reference_mean] ps, nearest register [expr {$::reference_pin eq "" ? "none, clock ideal" : $::reference_pin}]"

  # Find the time and capacitance units of the Liberty
  with_output_to_variable units report_units
  if {![regexp -line {^\s*time 1(\S+)$} $units -> time_unit] || ![regexp -line {^\s*capacitance 1(\S+)$} $units -> cap_unit]} {
    error "cannot read the units from: $units"
  }

  # Record the early and late clock arrival of every register
  set channel [open $session_dir/${mode}_$corner.arrivals w]
  puts $channel [list reference $::reference_pin $::reference_mean $parasitics $time_unit $cap_unit]
  foreach pin [all_registers -clock $::clock_name -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      puts $channel [list [get_full_name $pin] $early $late]
    }
  }
  puts $channel end
  close $channel
}

# Resolve in a session of its own for each mode and corner
# The sign-off helper refuses to replace an input delay that has a reference pin, so a session reads one mode,
# and each sign-off session has one corner, whose mean arrival picks its own register.
if {[info exists ::env(HANDOFF_SESSION)]} {
  resolve_session {*}$::env(HANDOFF_SESSION)
  exit
}
file mkdir $view_dir $session_dir
foreach mode $modes {
  foreach corner $corners {
    set ::env(HANDOFF_SESSION) [list $mode $corner]
    exec openroad -exit -no_splash -threads $thread_count [info script] >@ stdout 2>@ stderr
  }
  unset ::env(HANDOFF_SESSION)

  # Read what each corner resolved
  foreach corner $corners {
    set file [open $session_dir/${mode}_$corner.sdc]
    set text($corner) [read $file]
    close $file
    set file [open $session_dir/${mode}_$corner.arrivals]
    set lines [split [read -nonewline $file] "\n"]
    close $file
    if {[lindex $lines end] ne "end"} {
      error "$session_dir/${mode}_$corner.arrivals is incomplete"
    }
    lassign [lindex $lines 0] keyword reference($corner) mean($corner) parasitics($corner) time_unit cap_unit
    set arrivals($corner) {}
    foreach line [lrange $lines 1 end-1] {
      dict set arrivals($corner) [lindex $line 0] [lrange $line 1 2]
    }
  }

  # Check that the corners differ only in their reference
  set pin_slow "\[get_pins {$reference(slow)}\]"
  set pin_fast "\[get_pins {$reference(fast)}\]"
  if {[string map [list $pin_slow @] $text(slow)] ne [string map [list $pin_fast @] $text(fast)]} {
    error "the $mode constraints resolve differently at slow and fast beyond their reference pin"
  }

  # Write a file for each corner
  # Each corner's mean arrival picks its own register, as in a sign-off session of that corner. One pin for both
  # corners missed the other corner's arrivals by over 1 ps, so each corner gets the file of its own reference.
  if {[regexp -all -line {^#@reference$} $text(slow)] != 1} {
    error "the $mode constraints do not call at_mean_arrival exactly once"
  }
  foreach corner $corners {
    if {$reference($corner) eq ""} {
      set note "# The clock is ideal in this database, so the budgets count from the clock edge."
    } else {
      set note "# The mean clock arrival at the registers is [format %.1f $mean($corner)] ps at $corner.\n"
      append note "# Budgets count from $reference($corner), the register clock pin nearest it."
    }
    puts "handoff_sdc: $mode at $corner budgets count from [expr {$reference($corner) eq "" ? "the clock edge" : $reference($corner)}]"
    set body [string map [list "#@reference" $note] $text($corner)]
    set target $view_dir/ime_top_${mode}_$corner.sdc
    set channel [open $target.partial w]
    puts $channel "# Rankweil-IME $mode mode at the $corner corner, for chip integration"
    puts $channel "# Generated by flow/handoff_sdc.tcl from constraints/ime_$mode.sdc on $database"
    puts $channel "# Parasitics at $corner $parasitics($corner)"
    puts $channel ""
    puts $channel "# Units of the kit's Liberty"
    puts $channel "set_units -time $time_unit -capacitance $cap_unit"
    puts $channel ""
    puts -nonewline $channel $body
    close $channel
    file rename -force $target.partial $target
    puts "handoff_sdc: wrote $target"
  }
}
