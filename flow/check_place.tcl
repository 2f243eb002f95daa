# Placed design gate
source flow/common.tcl
set stage $::env(STAGE)
open_checkpoint $stage
set block [ord::get_db_block]
set failures 0

# Fail on SDC names that match nothing
# OpenSTA only warns on an empty match, so each SDC is read with its messages captured and searched.
foreach sdc [list constraints/ime_shift.sdc constraints/ime_func.sdc $flow_sdc] {
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  if {[regexp {WARNING|ERROR} $messages]} {
    puts $messages
    puts "check_place: FAIL $sdc names objects that do not exist"
    incr failures
  } else {
    puts "check_place: $sdc reads cleanly"
  }
}

# Fail on unconstrained endpoints and unclocked registers
# The sign-off modes' case analysis stays after their SDCs are read, so it is removed to leave scan_en, test_mode and the
# scan flops' enable pins free as the flow SDC does. The registers behind clock gates are then clocked and count here.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* && name !~ ${spare_prefix}*"] -filter "name == SE"]
# A spare flop's clock pin is tied low by design, so it is the one unclocked pin allowed, and only on its tie net.
set_wire_parasitics
estimate_parasitics -placement
sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops -generated_clocks]
set report [sta::redirect_string_end]
set problems {}
set spare_clocks 0
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    if {[string trim $line] ne ""} {
      lappend problems $line
    }
    continue
  }
  set spare_clock 0
  if {[string match "*unclocked register/latch pins*" $section] && [regexp "^(${spare_prefix}\\S+)/CLK\$" $name -> inst_name]} {
    set iterm [[$block findInst $inst_name] findITerm CLK]
    set net [$iterm getNet]
    set spare_clock [expr {$net ne "NULL" && [string match ${spare_prefix}* [$net getName]]}]
  }
  if {$spare_clock} {
    incr spare_clocks
  } else {
    lappend problems "$section: $name"
  }
}
if {!$clean && ![llength $problems] && !$spare_clocks} {
  lappend problems "check_setup failed with no report"
}
if {[llength $problems]} {
  puts $report
  puts "check_place: FAIL unconstrained endpoints or unclocked registers ([llength $problems] lines)"
  incr failures
} else {
  puts "check_place: every endpoint is constrained, and only the $spare_clocks tied spare flop clock pins are unclocked"
}

# Fail on illegal macros
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check_place: FAIL macro $name is not fixed ([$inst getPlacementStatus])"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check_place: FAIL macro $name lies outside the core"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    puts "check_place: FAIL macro $name is rotated ([$inst getOrient])"
    incr failures
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check_place: FAIL macros $name and [$other getName] overlap"
      incr failures
    }
  }
}

# Fail on an unconnected supply
foreach net [list $supply_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check_place: FAIL supply $net: $message"
    incr failures
  } else {
    puts "check_place: supply $net connected"
  }
}

# Fail on a supply pin left off its net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} {
        puts "check_place: FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
puts "check_place: supply pins off their nets $open_pins"
if {$open_pins > 0} {
  incr failures
}

if {$failures > 0} {
  puts "check_place: FAIL ($failures problems)"
  exit 1
}
puts "check_place: PASS"
