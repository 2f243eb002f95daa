# Register fan-out
source flow/settings.tcl
set fanout_limit 24
set database $::env(DATABASE)
set report_file $::env(REPORT)

# Control registers may fan out further
# The limit binds datapath registers. These names are the valid bits and handshakes, state,
# counters, pointers and the reset, matched on the register name without bit or cell suffix.
# Configuration values, vectors, slot numbers and selects are datapath, and so is a register
# that synthesis left without a name.
set control_patterns {
  *valid* *ready* *stall *_end *_first *_issue
  *_state *_mode *busy *phase *.synced *.port_open *.release_owed *.seen_superblock *.row_searched *.top_row
  *count* *.written *.row *.column *.scan_index
  *pointer* *.ref_low *.ref_high *.ref_next *.cur_slot *.cur_next *.write_slot
  *reset* *_drop *.aligned
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]

# Follow a net through buffers and inverters
# Hold repair strings about twenty buffers in front of an SRAM input, so only a far deeper
# chain is taken for a loop.
proc count_sinks {net depth} {
  if {$depth > 64} {
    error "buffer chain deeper than 64 on [$net getName]"
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr sinks [count_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      incr sinks
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
    }
  }
  return $sinks
}

# Count the sinks of every register
set registers 0
set datapath {}
set datapath_over {}
set control_over {}
set worst_datapath 0
set worst_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    continue
  }

  # Skip clock gates, whose loads are clock pins
  if {[string match ICG* [$master getName]]} {
    continue
  }
  incr registers
  set name [$inst getName]
  set sinks 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr sinks [count_sinks [$iterm getNet] 0]
    }
  }
  set control 0
  set register [regsub -all {\\\[[0-9]+\\\]} [regsub {\$_[A-Z0-9_]+_$} $name {}] {}]
  foreach pattern $control_patterns {
    if {[string match $pattern $register]} {
      set control 1
      break
    }
  }
  if {!$control} {
    lappend datapath [list $sinks $name]
  }
  if {!$control && $sinks > $worst_datapath} {
    set worst_datapath $sinks
    set worst_name $name
  }
  if {$sinks > $fanout_limit} {
    if {$control} {
      lappend control_over [list $sinks $name]
    } else {
      lappend datapath_over [list $sinks $name]
    }
  }
}
if {$registers == 0} {
  error "no registers found in $database"
}

# Write the report
set channel [open $report_file w]
puts $channel "registers $registers"
puts $channel "limit $fanout_limit sinks, counted through buffers and inverters"
puts $channel "worst datapath register $worst_datapath sinks ($worst_name)"
puts $channel "datapath registers over the limit [llength $datapath_over]"
foreach entry [lsort -integer -decreasing -index 0 $datapath_over] {
  puts $channel [format "  %5d  %s" {*}$entry]
}
puts $channel "control registers over the limit [llength $control_over] (not bound)"
foreach entry [lsort -integer -decreasing -index 0 $control_over] {
  puts $channel [format "  %5d  %s" {*}$entry]
}
puts $channel "datapath registers [llength $datapath], worst first"
foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $datapath]] {
  puts $channel [format "  %5d  %s" {*}$entry]
}
close $channel
puts "fanout: $registers registers, worst datapath $worst_datapath sinks ($worst_name)"
puts "fanout: [llength $datapath_over] datapath registers over $fanout_limit, report in $report_file"
set figure "[llength $datapath_over] datapath registers over $fanout_limit sinks, worst $worst_datapath"
if {[llength $datapath_over]} {
  puts "fanout: FAIL, $figure"
  exit 1
}
puts "fanout: PASS, $figure"
