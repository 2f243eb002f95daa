# Step loop stage slack
source flow/settings.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/ime/final.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/signoff/ime/parasitics/SS.spef"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks"}]
set spread_limit 150.0
set stage_names {s1_addr s2_read s3_align s4_diff s5_tree1 s6_tree2 s7_acc s8_cmp s9_center}

# Stage 1 ends in the reference banks
# Step control drives the bank address and enables without a register of its own, because
# the SRAM captures them. The banks' input pins therefore close stage 1 beside the s1_addr
# registers. Their worst path can also start at the refill write register.
set bank_instances {u_ref_ee.u_macro u_ref_eo.u_macro u_ref_oe.u_macro u_ref_oo.u_macro}
set bank_pins {addr_in* ce_in we_in}

proc run_check {} {
  global database parasitics spef out_dir spread_limit stage_names bank_instances bank_pins
  global lib_dir macro_libs platform_dir clock_port

  # Read the slow corner for every threshold voltage in use
  # The kit's cells carry timing groups on output pins, which the timer notes for each.
  if {![file exists $database]} {
    error "no database $database"
  }
  suppress_message STA 1212
  read_db $database
  set flavours {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
      dict set flavours [dict get {SL SLVT L LVT R RVT} $suffix] 1
    }
  }
  foreach vt [dict keys $flavours] {
    foreach part {SIMPLE INVBUF AO OA SEQ} {
      set libs [glob -nocomplain $lib_dir/asap7sc7p5t_${part}_${vt}_SS_nldm_*.lib*]
      if {[llength $libs] != 1} {
        error "expected one $part $vt slow Liberty file, found [llength $libs]"
      }
      read_liberty [lindex $libs 0]
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
  puts "stage_slack: slow Liberty of [join [dict keys $flavours] {, }]"

  # Annotate parasitics
  switch $parasitics {
    spef {
      # Take the sign-off extraction of this layout
      if {![file exists $spef]} {
        error "no SPEF $spef, run signoff first or choose PARASITICS=global_route"
      }
      if {[file mtime $spef] < [file mtime $database]} {
        error "$spef is older than $database"
      }
      set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
      sta::set_path_divider $divider
      read_spef $spef
      sta::set_path_divider /

      # Check that the SPEF belongs to this layout
      # Drivers without a load (clock-tree dummy loads, unused SRAM outputs, unread inputs) have no
      # parasitics in the extraction. Every driver that has a load must be annotated.
      with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
      if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
        error "cannot read the parasitic annotation report: $annotation"
      }
      set listed 0
      set loaded 0
      set loaded_names {}
      foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} {
          continue
        }
        incr listed
        set block [ord::get_db_block]
        set object [$block findITerm $name]
        if {$object eq "NULL"} {
          set object [$block findBTerm $name]
        }
        if {$object eq "NULL"} {
          error "unannotated driver $name is neither a pin nor a port"
        }
        set net [$object getNet]
        if {$net eq "NULL"} {
          continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "INPUT"} {
            incr loads
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
          }
        }
        if {$loads > 0} {
          incr loaded
          lappend loaded_names $name
        }
      }
      if {$listed != $bare} {
        error "parsed $listed unannotated drivers of $bare reported"
      }
      puts "stage_slack: $bare drivers without parasitics, $loaded of them with loads"
      if {$loaded > 0} {
        error "$spef leaves $loaded loaded drivers without parasitics, such as [lrange $loaded_names 0 4]"
      }
    }
    global_route {
      # Estimate from a fresh global route on the flow's layers
      global signal_route_layers clock_route_layers
      source $platform_dir/setRC.tcl
      set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
      global_route -allow_congestion
      estimate_parasitics -global_routing
    }
    placement {
      # Estimate from placement
      source $platform_dir/setRC.tcl
      estimate_parasitics -placement
    }
    default {
      error "PARASITICS must be spef, global_route or placement, not $parasitics"
    }
  }
  puts "stage_slack: $database, parasitics from $parasitics"

  # Propagate the clock once a tree drives it
  # Before clock tree synthesis the clock port's net reaches every register and clock gate.
  set clock_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  set ::clock_tree_built [expr {[llength [$clock_net getITerms]] <= 64}]
  puts "stage_slack: [llength [$clock_net getITerms]] sinks on the clock port's net, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

  # Time the functional mode
  read_sdc constraints/ime_func.sdc

  # Collect each stage's endpoints
  set stage_pins {}
  foreach name $stage_names {
    dict set stage_pins $name [get_pins -quiet -hierarchical *${name}*/D]
  }
  set banks 0
  foreach instance $bank_instances {
    set cell [get_cells -quiet $instance]
    if {![llength $cell]} {
      error "no reference bank $instance"
    }
    foreach pattern $bank_pins {
      set pins [get_pins -quiet -of_objects $cell -filter "name =~ $pattern"]
      if {![llength $pins]} {
        error "no pin $pattern on $instance"
      }
      dict lappend stage_pins s1_addr {*}$pins
      incr banks [llength $pins]
    }
  }

  # Find each stage's worst setup slack
  set report [open $out_dir/stage_slack_[file rootname [file tail $database]].txt w]
  puts $report "worst setup slack of each loop stage at the slow corner, [file tail $database], parasitics from [expr {$parasitics eq "spef" ? $spef : $parasitics}]"
  set line [format "%-10s %9s %13s %12s  %s" stage endpoints unconstrained "slack (ps)" "worst path"]
  puts $line
  puts $report $line
  set slacks {}
  set usable 1
  dict for {name pins} $stage_pins {
    set worst 1e30
    set worst_pin ""
    set unconstrained 0
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack > 1e20} {
        incr unconstrained
        continue
      }
      if {$slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    if {$worst_pin eq ""} {
      set line [format "%-10s %9d %13d %12s  %s" $name [llength $pins] $unconstrained "none" "no timed endpoint"]
      set usable 0
    } else {
      set path [find_timing_paths -to [get_pins $worst_pin] -path_delay max -group_path_count 1]
      set start [get_full_name [get_property [lindex $path 0] startpoint]]
      set line [format "%-10s %9d %13d %12.1f  %s to %s" $name [llength $pins] $unconstrained $worst $start $worst_pin]
      dict set slacks $name $worst
    }
    puts $line
    puts $report $line
  }
  set line "stage 1 (s1_addr) includes $banks address, enable and write pins of the reference banks"
  puts "stage_slack: $line"
  puts $report $line
  if {!$usable} {
    close $report
    error "a stage has no timed endpoint"
  }

  # Judge the spread
  set values [dict values $slacks]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set spread [expr {$high - $low}]
  set low_stage [lindex [dict keys $slacks] [lsearch -exact $values $low]]
  set high_stage [lindex [dict keys $slacks] [lsearch -exact $values $high]]
  set line [format "spread %.1f ps, from %s (%.1f ps) to %s (%.1f ps), limit %.0f ps" $spread $low_stage $low $high_stage $high $spread_limit]
  puts $report $line
  close $report
  return [list [expr {$spread <= $spread_limit}] $line]
}

if {[catch run_check result]} {
  puts "stage_slack: FAIL, could not run: $result"
  exit 1
}
lassign $result passed figure
puts "stage_slack: [expr {$passed ? "PASS" : "FAIL"}], $figure"
exit [expr {!$passed}]
