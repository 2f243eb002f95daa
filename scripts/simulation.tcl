# Gate simulation setup

# Write run-time copies of the kit's models
# The kit ships cell models for RVT only. Every threshold voltage has the same function, so the
# LVT and SLVT names are copies without the shared primitives. The fakeram models OR a write
# into the old word, and their specify block has path syntax that Icarus does not read.
proc write_models {out_dir} {
  set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog
  file mkdir $out_dir

  # Read the cell models
  set cell_text ""
  foreach part {INVBUF SIMPLE AO OA SEQ} {
    set files [glob -nocomplain $model_dir/stdcell/asap7sc7p5t_${part}_RVT_TT_*.v]
    if {[llength $files] != 1} {
      error "expected one $part model in $model_dir/stdcell, found [llength $files]"
    }
    set channel [open [lindex $files 0]]
    append cell_text [read $channel] "\n"
    close $channel
  }
  set channel [open $model_dir/stdcell/empty.v]
  append cell_text [read $channel] "\n"
  close $channel

  # Write them for the three threshold voltages
  set modules [regsub -all {primitive\s.*?endprimitive} $cell_text {}]
  set channel [open $out_dir/asap7_cells.v w]
  puts $channel $cell_text
  foreach vt {L SL} {
    puts $channel [regsub -all {_ASAP7_75t_R\y} $modules "_ASAP7_75t_$vt"]
  }
  close $channel
  set files [list $out_dir/asap7_cells.v]

  # Correct the SRAM models
  foreach macro {fakeram_256x128 fakeram_256x64} {
    set channel [open $model_dir/$macro.v]
    set text [read $channel]
    close $channel
    set writes [regsub {mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);} $text {mem[addr_in] <= wd_in;} text]
    set specify [regsub {specify.*endspecify} $text {} text]
    if {$writes != 1 || $specify != 1} {
      error "$macro.v no longer has the write and specify lines that the copy corrects"
    }
    set channel [open $out_dir/$macro.v w]
    puts -nonewline $channel $text
    close $channel
    lappend files $out_dir/$macro.v
  }
  puts "Models in $out_dir, fakeram with plain writes"
  return $files
}

# Run a tool under a time limit, print its lines and return them
# Lines matching quiet are counted instead of printed. A non-zero exit, a time-out or a
# missing tool stops the caller.
proc run_tool {label seconds log quiet command} {
  set channel [open "|timeout $seconds $command 2>@1" r]
  set output [open $log w]
  set lines {}
  set hidden 0
  while {[gets $channel line] >= 0} {
    puts $output $line
    lappend lines $line
    if {$quiet ne "" && [regexp $quiet $line]} {
      incr hidden
    } else {
      puts $line
    }
  }
  close $output
  if {$hidden} {
    puts "$label: $hidden known messages left out, see $log"
  }
  if {[catch {close $channel} message options]} {
    set status [lindex [dict get $options -errorcode] end]
    if {$status == 124} {
      error "$label timed out after $seconds s"
    }
    error "$label failed (exit $status), see $log"
  }
  return $lines
}

# Find the netlist to simulate, writing it from a database if needed
proc netlist_of {database netlist out_dir} {
  if {$netlist ne ""} {
    if {![file exists $netlist]} {
      error "no netlist $netlist"
    }
    return $netlist
  }
  if {![file exists $database]} {
    error "no database $database"
  }
  file mkdir $out_dir
  set netlist $out_dir/[file rootname [file tail $database]].v
  set script $out_dir/write_netlist.tcl
  set channel [open $script w]
  puts $channel "read_db $database"
  puts $channel "write_verilog $netlist"
  close $channel
  puts "Writing $netlist from $database"
  run_tool "write_verilog" 600 $out_dir/write_netlist.log {} "openroad -exit -no_splash -threads 1 $script"
  return $netlist
}
