# Step limit through the spare cells
# Sourced by eco/netlist.tcl on a released database. Both grades come from one synthesized netlist, so the
# synthesized cells named below are the same in either database.

source flow/clock_gate.tcl
source eco/wire_layers.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_prefix eco_step_limit
# A spare cell's input that lies farther than drive_distance from the net it taps gets a spare buffer beside the
# tap, and no spare buffer drives a wire longer than repeat_distance: the 1.25 GHz grade's first trial missed the
# slew limit on taps 118 and 123 um long and on a buffered scan link of 181 um, and met it on links of 106 um.
set drive_distance 30.0
set repeat_distance 100.0

# The ECO remakes only these masks, so every net that it touches must lie on them in the released database
set eco_layers {M1 M2 M3 M4 M5 V0 V1 V2 V3 V4}

# Signals of the released logic that the patch reads
# eco/anchors.py finds the synthesized cell that drives each by its function. A name ending in _n is the complement.
# eight_steps_n is the released compare with eight steps, an OR4 that only the step control's search_go and
# search_done read.
set anchors {}
set old_compare_cell ""
set channel [open $::env(ECO_ANCHORS)]
while {[gets $channel line] >= 0} {
  lassign $line signal inst_name pin
  if {$signal eq "eight_steps_n"} {
    set old_compare_cell $inst_name
  } elseif {[llength $line] == 3} {
    lappend anchors $signal $inst_name $pin
  }
}
close $channel
if {$old_compare_cell eq "" || [llength $anchors] != 24} {
  error "eco: $::env(ECO_ANCHORS) does not name the eight signals and the compare"
}
set step_flops {}
foreach bit {0 1 2} {
  lappend step_flops "u_step_control.s9_center_steps\\\[$bit\\\]\$_SDFFE_PP0P_"
}

# Return the location of a cell or pin in um
proc eco_point {object} {
  global dbu
  if {[string match *dbITerm* $object]} {
    lassign [$object getAvgXY] found x y
    if {$found} {
      return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set object [$object getInst]
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_centre {instances} {
  set x 0.0
  set y 0.0
  foreach inst $instances {
    lassign [eco_point $inst] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $instances]}] [expr {$y / [llength $instances]}]]
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the database"
  }
  return $inst
}

# Collect the spare groups and their unused cells
# A spare is unused while its output is open.
array set spare_free {}
array set group_cells {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)_\d+$} [$inst getName] -> group]} {
    continue
  }
  lappend group_cells($group) $inst
  set output [expr {[string match SDF* [[$inst getMaster] getName]] ? "QN" : "Y"}]
  if {[[$inst findITerm $output] getNet] eq "NULL"} {
    lappend spare_free($group,[[$inst getMaster] getName]) $inst
  }
}
array set group_centre {}
foreach group [array names group_cells] {
  set group_centre($group) [eco_centre $group_cells($group)]
}
puts "eco: [array size group_cells] spare groups"

# Take an unused spare of one of the masters from the group nearest a point
set spare_used {}
proc take_spare {masters point role} {
  global spare_free group_centre spare_used
  set best ""
  foreach group [lsort [array names group_centre]] {
    foreach master $masters {
      if {![info exists spare_free($group,$master)] || ![llength $spare_free($group,$master)]} {
        continue
      }
      set distance [eco_distance $point $group_centre($group)]
      if {$best eq "" || $distance < $best_distance} {
        set best $group
        set best_master $master
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no unused $masters is left"
  }
  return [use_spare $best $best_master $role [format "%.1f um from the loads" $best_distance]]
}

# Take the next unused spare of a master from a group
proc use_spare {group master role note} {
  global spare_free spare_used
  set inst [lindex $spare_free($group,$master) 0]
  set spare_free($group,$master) [lrange $spare_free($group,$master) 1 end]
  $inst setDoNotTouch 0
  lappend spare_used [list [$inst getName] $group $master $role]
  puts [format "eco: %-24s %-22s group %s, %s" [$inst getName] $master $group $note]
  return $inst
}

# Connect an input pin, taking it off its tie net
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    set tie [$iterm getNet]
    eco_touch $tie
    set keep [$tie isDoNotTouch]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch $keep
  }
  $iterm connect $net
  eco_touch $net
}

# Give a spare's output a new net
proc eco_output {inst name} {
  global block eco_prefix
  set net [odb::dbNet_create $block ${eco_prefix}_$name]
  set pin [expr {[string match SDF* [[$inst getMaster] getName]] ? "QN" : "Y"}]
  [$inst findITerm $pin] connect $net
  eco_touch $net
  return $net
}

# Note a net whose pins change, so that its wiring is routed again
set touched {}
proc eco_touch {net} {
  global touched
  if {[lsearch -exact $touched [$net getName]] < 0} {
    lappend touched [$net getName]
  }
}

# Find the copy of a signal nearest a point
# Repair buffered most signals after synthesis, so the net that the anchor drives and every net below it through
# buffers and hold buffers carry the same value. The nearest copy keeps the new wire short.
proc signal_copies {net} {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend copies {*}[signal_copies $output]
      }
    }
  }
  return $copies
}

proc nearest_copy {signal point} {
  return [lindex [nearest_tap $signal $point] 0]
}

# Count the buffers between the anchor and each copy
proc copy_depths {net {depth 0}} {
  set depths [list $net $depth]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend depths {*}[copy_depths $output [expr {$depth + 1}]]
      }
    }
  }
  return $depths
}

# Give the copy of a signal nearest a point, and the location of its pin nearest that point
# With most_buffers, only copies that many buffers or fewer from the anchor count.
proc nearest_tap {signal point {most_buffers ""}} {
  global anchors
  set anchor [dict get $anchors $signal]
  lassign $anchor inst_name pin
  set net [[[eco_find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin drives no net"
  }
  set best ""
  foreach {copy depth} [copy_depths $net] {
    if {$most_buffers ne "" && $depth > $most_buffers} {
      continue
    }
    if {![wiring_below $copy $::eco_layers]} {
      continue
    }
    foreach iterm [$copy getITerms] {
      set distance [eco_distance $point [eco_point $iterm]]
      if {$best eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
        set best_point [eco_point $iterm]
      }
    }
  }
  if {$best eq ""} {
    error "eco: every copy of $signal is wired above M5"
  }
  return [list $best $best_point]
}

# Carry a net from one point toward another through spare buffers, none of which drives more than repeat_distance
# Each buffer comes from the group with an unused buffer within repeat_distance that lies nearest the far end.
# Returns the net to connect at the far end.
proc repeat_toward {net from to role name} {
  global repeat_distance spare_free group_centre
  set master BUFx4f_ASAP7_75t_L
  set index 0
  while {[set left [eco_distance $from $to]] > $repeat_distance} {
    set best ""
    foreach group [lsort [array names group_centre]] {
      if {![info exists spare_free($group,$master)] || ![llength $spare_free($group,$master)]} {
        continue
      }
      set reach [eco_distance $from $group_centre($group)]
      set rest [eco_distance $group_centre($group) $to]
      if {$reach <= $repeat_distance && $rest < $left - 20.0 && ($best eq "" || $rest < $best_rest)} {
        set best $group
        set best_rest $rest
        set best_reach $reach
      }
    }
    if {$best eq ""} {
      error [format "eco: no spare buffer serves %s between %.1f %.1f and %.1f %.1f um" $role {*}$from {*}$to]
    }
    set buffer [use_spare $best $master "$role, repeater [incr index]" \
      [format "%.1f um on from the last driver, %.1f um left" $best_reach $best_rest]]
    eco_connect $buffer A $net
    set net [eco_output $buffer ${name}_repeat_$index]
    set from [eco_point $buffer]
  }
  return $net
}

# Tap a signal for a load at a point
# A tap farther than drive_distance from the nearest copy starts with a spare buffer beside that copy, so that the
# copy's driver sees only a short stub.
proc tap {signal point role name {reach ""} {most_buffers ""}} {
  global drive_distance
  if {$reach eq ""} {
    set reach $drive_distance
  }
  lassign [nearest_tap $signal $point $most_buffers] net at
  if {[eco_distance $at $point] <= $reach} {
    return $net
  }
  set buffer [take_spare BUFx4f_ASAP7_75t_L $at "$role, buffer at the tap"]
  eco_connect $buffer A $net
  return [repeat_toward [eco_output $buffer $name] [eco_point $buffer] $point $role $name]
}

# Tap a signal through a spare inverter beside its copy, which gives the complement
# The inverter comes from the group nearest a pin of the copy, so that the copy sees a short stub, and legs longer
# than drive_distance are repeated by spare inverters at most leg_distance apart, with one more inverter at the end
# where their count would leave the wrong polarity. The spare buffers are kept for the scan links.
set leg_distance 50.0
proc inverted_tap {signal point role name {most_buffers ""}} {
  global anchors spare_free group_centre drive_distance leg_distance
  set master INVx2_ASAP7_75t_L
  lassign [dict get $anchors $signal] inst_name pin
  set net [[[eco_find_inst $inst_name] findITerm $pin] getNet]

  # Pair a pin of an early copy with the nearest free inverter, then prefer the pair nearest the loads
  set best ""
  foreach {copy depth} [copy_depths $net] {
    if {($most_buffers ne "" && $depth > $most_buffers) || ![wiring_below $copy $::eco_layers]} {
      continue
    }
    foreach iterm [$copy getITerms] {
      set at [eco_point $iterm]
      foreach group [lsort [array names group_centre]] {
        if {![info exists spare_free($group,$master)] || ![llength $spare_free($group,$master)]} {
          continue
        }
        set cost [expr {4.0 * [eco_distance $at $group_centre($group)] + [eco_distance $group_centre($group) $point]}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $copy $group [eco_distance $at $group_centre($group)]]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no spare inverter serves a copy of $signal"
  }
  lassign $best copy group stub
  set inverter [use_spare $group $master "$role, inverter at the tap" [format "%.1f um from the copy" $stub]]
  eco_connect $inverter A $copy
  set out [eco_output $inverter $name]
  set from [eco_point $inverter]
  set inverted 1

  # Repeat the leg toward the loads
  set index 0
  while {[set left [eco_distance $from $point]] > $drive_distance} {
    set next ""
    foreach group [lsort [array names group_centre]] {
      if {![info exists spare_free($group,$master)] || ![llength $spare_free($group,$master)]} {
        continue
      }
      set reach [eco_distance $from $group_centre($group)]
      set rest [eco_distance $group_centre($group) $point]
      if {$reach <= $leg_distance && $rest < $left - 10.0 && ($next eq "" || $rest < $next_rest)} {
        set next $group
        set next_rest $rest
        set next_reach $reach
      }
    }
    if {$next eq ""} {
      error [format "eco: no spare inverter repeats %s between %.1f %.1f and %.1f %.1f um" $role {*}$from {*}$point]
    }
    set repeater [use_spare $next $master "$role, repeater [incr index]" \
      [format "%.1f um on from the last driver, %.1f um left" $next_reach $next_rest]]
    eco_connect $repeater A $out
    set out [eco_output $repeater ${name}_repeat_$index]
    set from [eco_point $repeater]
    set inverted [expr {!$inverted}]
  }
  if {!$inverted} {
    set last [take_spare $master $from "$role, polarity"]
    eco_connect $last A $out
    set out [eco_output $last ${name}_polarity]
  }
  return $out
}

# Turn the anchor table into a dictionary of lists
set anchor_table $anchors
set anchors {}
foreach {signal inst_name pin} $anchor_table {
  dict set anchors $signal [list $inst_name $pin]
}

# Place of the loads
set decoder_point [eco_centre [lmap inst [$block getInsts] {
  if {![string match u_cmd_decoder.pending_scale* [$inst getName]]} continue
  set inst
}]]
set step_cells [lmap name $step_flops {eco_find_inst $name}]
set step_point [eco_centre $step_cells]
puts [format "eco: decoder registers at %.1f %.1f um, step registers at %.1f %.1f um" {*}$decoder_point {*}$step_point]

# Load controls of the shadow register
# load = take_config and reset_n, hold = not take_config and reset_n; both are low in reset, which clears it.
set load_n_gate [take_spare NAND2x1_ASAP7_75t_L $decoder_point "shadow load, inverted"]
# The synchronized reset reaches both gates through two spare inverters, because its copies near the decoder already
# drive long nets, and an ECO wire on one of them took 17 of its pins over the slew limit on the 1.0 GHz grade.
set shadow_reset_n [inverted_tap reset_n $decoder_point "shadow reset" shadow_reset_n]
set shadow_reset_inverter [take_spare INVx2_ASAP7_75t_L $decoder_point "shadow reset"]
eco_connect $shadow_reset_inverter A $shadow_reset_n
set shadow_reset [eco_output $shadow_reset_inverter shadow_reset]
eco_connect $load_n_gate A [nearest_copy take_config [eco_point $load_n_gate]]
eco_connect $load_n_gate B $shadow_reset
set load_n [eco_output $load_n_gate load_n]
set hold_n_gate [take_spare NAND2x1_ASAP7_75t_L $decoder_point "shadow hold, inverted"]
eco_connect $hold_n_gate A [nearest_copy take_config_n [eco_point $hold_n_gate]]
eco_connect $hold_n_gate B $shadow_reset
set hold_n [eco_output $hold_n_gate hold_n]
set load_gate [take_spare INVx2_ASAP7_75t_L $decoder_point "shadow load"]
eco_connect $load_gate A $load_n
set load [eco_output $load_gate load]
set hold_gate [take_spare INVx2_ASAP7_75t_L $decoder_point "shadow hold"]
eco_connect $hold_gate A $hold_n
set hold [eco_output $hold_gate hold]

# Shadow register, bits 18 to 16 of the configuration word
# A spare flop gives only QN. With true data the AOI22 stores the complement, so QN is the bit; with inverted data
# the OAI22 stores the bit, so QN is its complement. shadow_polarity keeps which.
foreach bit {0 1 2} data {data16 data17_n data18_n} {
  set flop [take_spare SDFHx1_ASAP7_75t_L $decoder_point "shadow bit $bit"]
  set shadow($bit) $flop
  set q [eco_output $flop pending_step_limit_$bit]
  if {[string match *_n $data]} {
    set mux [take_spare OAI22x1_ASAP7_75t_L $decoder_point "shadow bit $bit load"]
    eco_connect $mux A1 $load_n
    eco_connect $mux B1 $hold_n
    set shadow_polarity($bit) inverted
  } else {
    set mux [take_spare AOI22x1_ASAP7_75t_L $decoder_point "shadow bit $bit load"]
    eco_connect $mux A1 $load
    eco_connect $mux B1 $hold
    set shadow_polarity($bit) true
  }
  eco_connect $mux A2 [tap $data [eco_point $mux] "shadow bit $bit data" data_tap_$bit]
  eco_connect $mux B2 $q
  eco_connect $flop D [eco_output $mux pending_step_limit_${bit}_next]
  set shadow_q($bit) $q
}

# Header register, loaded at each header with the step count at which the limit stops the search
# The register holds the limit minus one, modulo 8, as in the patched RTL, so the step loop compares the step count
# with a register alone. Its QN gives the complement.
foreach bit {0 1 2} {
  set header($bit) [take_spare SDFHx1_ASAP7_75t_L $step_point "header bit $bit"]
  set header_q($bit) [eco_output $header($bit) header_step_stop_$bit]
}

# Compare the step count with the header register in the released OR4
# Bit i differs when s_i xor stop_i. The OR4 that tested the count against 8 takes the three bits' differences
# and a tie-low instead of the count, so its output net and wiring stay as they are, and the search goes on while
# any bit differs.
set step_n {}
set step_true {}
foreach cell $step_cells {
  set complement [[$cell findITerm QN] getNet]
  lappend step_n $complement
  set true ""
  foreach copy [signal_copies $complement] {
    foreach iterm [$copy getITerms] {
      if {$true eq "" && [$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
        set true [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  lappend step_true $true
}

# Give a two-input gate of two nets
proc eco_gate {masters a b name point role} {
  set gate [take_spare $masters $point $role]
  eco_connect $gate A $a
  eco_connect $gate B $b
  return [eco_output $gate $name]
}

# Each difference is an XOR of the two complements, or an XNOR of the true count bit and the complement
# A count bit whose true value no inverter gives takes an XOR alone.
foreach bit {0 1 2} {
  set masters [expr {[lindex $step_true $bit] eq "" ? "XOR2x1_ASAP7_75t_L" : "XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L"}]
  set gate [take_spare $masters $step_point "bit $bit differs"]
  set count [expr {[string match XOR* [[$gate getMaster] getName]] ? [lindex $step_n $bit] : [lindex $step_true $bit]}]
  eco_connect $gate A $count
  eco_connect $gate B $header_q($bit)
  set differs($bit) [eco_output $gate step_differs_$bit]
}

# Rewire the OR4's inputs
# The constant comes from the nearest group's first tie cell.
set compare [eco_find_inst $old_compare_cell]
set best ""
foreach group [array names group_centre] {
  set distance [eco_distance [eco_point $compare] $group_centre($group)]
  if {$best eq "" || $distance < $best_distance} {
    set best $group
    set best_distance $distance
  }
}
set tie_net [$block findNet ${spare_prefix}${best}_lo0]
$tie_net setDoNotTouch 0
foreach pin {A B C D} input [list $tie_net $differs(0) $differs(1) $differs(2)] {
  eco_connect $compare $pin $input
}
$tie_net setDoNotTouch 1
lappend spare_used [list ${spare_prefix}${best}_tie0 $best TIELOx1_ASAP7_75t_L "constant input of $old_compare_cell"]
puts "eco: $old_compare_cell now compares the step count with the limit, on [[[$compare findITerm Y] getNet] getName]"

# Give a shadow bit in the polarity asked for, through an inverter when its QN has the other
proc shadow_bit {bit polarity} {
  global shadow_q shadow_polarity decoder_point shadow_other
  if {$shadow_polarity($bit) eq $polarity} {
    return $shadow_q($bit)
  }
  if {![info exists shadow_other($bit)]} {
    set invert [take_spare INVx2_ASAP7_75t_L $decoder_point "shadow bit $bit, other polarity"]
    eco_connect $invert A $shadow_q($bit)
    set shadow_other($bit) [eco_output $invert pending_step_limit_${bit}_other]
  }
  return $shadow_other($bit)
}

# Subtract one from the shadow value, in the complement that the header muxes take
# Each mux stores the complement of its data, so the data is not(limit - 1):
#   bit 0: p0
#   bit 1: p1 xor p0
#   bit 2: not p2 xor (p1 nor p0)
set stop_n(0) [shadow_bit 0 true]
set inversions [expr {($shadow_polarity(0) eq "inverted") + ($shadow_polarity(1) eq "inverted")}]
set stop_n(1) [eco_gate [expr {$inversions % 2 ? "XNOR2x1_ASAP7_75t_L" : "XOR2x1_ASAP7_75t_L"}] \
  $shadow_q(1) $shadow_q(0) step_stop_n_1 $decoder_point "limit minus one, bit 1"]
set borrow [eco_gate NOR2x1_ASAP7_75t_L [shadow_bit 1 true] [shadow_bit 0 true] step_borrow_2 $decoder_point \
  "limit minus one, borrow into bit 2"]
set stop_n(2) [eco_gate [expr {$shadow_polarity(2) eq "inverted" ? "XOR2x1_ASAP7_75t_L" : "XNOR2x1_ASAP7_75t_L"}] \
  $shadow_q(2) $borrow step_stop_n_2 $decoder_point "limit minus one, bit 2"]

# Take the header hold through a spare inverter beside a copy of take_header at most one buffer from its gate, and
# invert it again for the load
# The copies of take_header near the step control come late, through weak buffers that also drive the decoder's
# header registers. On the 1.25 GHz grade an ECO wire on one of them took those registers 11.5 ps below zero, and a
# buffer on the latest copy left the new header register 12.9 ps below zero.
set header_hold [inverted_tap take_header $step_point "header hold" header_hold 1]
set load_inverter [take_spare INVx2_ASAP7_75t_L $step_point "header load"]
eco_connect $load_inverter A $header_hold
set header_load [eco_output $load_inverter header_load]

# Load the header register from the subtraction
foreach bit {0 1 2} {
  set flop $header($bit)
  set mux [take_spare {AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L} [eco_point $flop] "header bit $bit load"]
  if {[string match AOI* [[$mux getMaster] getName]]} {
    eco_connect $mux A1 $header_load
    eco_connect $mux B1 $header_hold
  } else {
    eco_connect $mux A1 $header_hold
    eco_connect $mux B1 $header_load
  }
  eco_connect $mux A2 $stop_n($bit)
  eco_connect $mux B2 $header_q($bit)
  eco_connect $flop D [eco_output $mux header_step_stop_${bit}_next]
}

# Clock each new flop from the nearest ungated leaf net
set ungated_leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      if {[clock_gate_of [$iterm getInst]] eq "ungated"} {
        lappend ungated_leaves $net
      }
      break
    }
  }
}
proc nearest_leaf {point} {
  global ungated_leaves
  set best ""
  foreach net $ungated_leaves {
    if {![wiring_below $net $::eco_layers]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set distance [eco_distance $point [eco_point $iterm]]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}
set new_flops [concat [lmap bit {0 1 2} {set shadow($bit)}] [lmap bit {0 1 2} {set header($bit)}]]
foreach flop $new_flops {
  set leaf [nearest_leaf [eco_point $flop]]
  eco_connect $flop CLK $leaf
  puts "eco: [$flop getName] clocked from [$leaf getName]"
}

# Trace the scan chains from their inputs
# Each entry of a chain is a flop with its clock gate. Hold buffers and inverters may sit on a link, so the trace
# passes them; only a scan input ends a step.
proc scan_next {net depth} {
  if {$depth > 64} {
    error "eco: buffer chain deeper than 64 on [$net getName]"
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_next $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set flops {}
  while {[llength [set next [scan_next $net 0]]] == 1} {
    set flop [lindex $next 0]
    lappend flops [list $flop [clock_gate_of $flop]]
    set net [[$flop findITerm QN] getNet]
  }
  lappend chains $flops
}
set lengths [lmap flops $chains {llength $flops}]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "eco: chain lengths $lengths"

# Find each new flop's nearest link in each chain of the shortest length
# A candidate link joins an ungated flop and a gated one. The new flop goes in next to the ungated flop, so that no
# link between clock gates is added.
array set link_choice {}
foreach flop $new_flops {
  set point [eco_point $flop]
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    if {[llength $flops] != $shortest} {
      continue
    }
    for {set index 1} {$index < [llength $flops]} {incr index} {
      lassign [lindex $flops [expr {$index - 1}]] before before_gate
      lassign [lindex $flops $index] after after_gate
      if {($before_gate eq "ungated") == ($after_gate eq "ungated")} {
        continue
      }
      set distance [expr {[eco_distance $point [eco_point $before]] + [eco_distance $point [eco_point $after]]}]

      # Prefer a link with a hold buffer, whose net carries nothing but the scan data
      if {![wiring_below [[$after findITerm SI] getNet] $eco_layers]} {
        continue
      }
      set driver [[[[$after findITerm SI] getNet] getFirstOutput] getInst]
      set buffered [expr {![string match SDF* [[$driver getMaster] getName]]}]
      set cost [expr {$distance + ($buffered ? 0 : 1000)}]
      if {![info exists link_choice($flop,$chain)] || $cost < [lindex $link_choice($flop,$chain) 0]} {
        set link_choice($flop,$chain) [list $cost $before $after $distance]
      }
    }
  }
}

# Give the flops different chains with the least link length in all
proc best_assignment {flops chains_left} {
  global link_choice
  if {![llength $flops]} {
    return [list 0.0 {}]
  }
  set flop [lindex $flops 0]
  set best ""
  foreach chain $chains_left {
    if {![info exists link_choice($flop,$chain)]} {
      continue
    }
    lassign [best_assignment [lrange $flops 1 end] [lsearch -all -inline -not -exact $chains_left $chain]] rest chosen
    if {$rest eq ""} {
      continue
    }
    set total [expr {[lindex $link_choice($flop,$chain) 0] + $rest}]
    if {$best eq "" || $total < [lindex $best 0]} {
      set best [list $total [concat [list $chain] $chosen]]
    }
  }
  return [expr {$best eq "" ? [list "" {}] : $best}]
}
set candidates {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  if {[llength [lindex $chains $chain]] == $shortest} {
    lappend candidates $chain
  }
}
lassign [best_assignment $new_flops $candidates] total assignment
if {$total eq ""} {
  error "eco: the chains of $shortest flops cannot take [llength $new_flops] new flops"
}

# Find the scan enable's copies, the nets from the scan_en port through buffers
set scan_enables [signal_copies [[$block findBTerm $scan_enable_port] getNet]]
proc nearest_scan_enable {point} {
  global scan_enables
  set best ""
  foreach net $scan_enables {
    if {![wiring_below $net $::eco_layers]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SE"} {
        continue
      }
      set distance [eco_distance $point [eco_point $iterm]]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no copy of $::scan_enable_port below M6 reaches a scan enable pin"
  }
  return $best
}

# Insert each flop into its link
# A link that reaches far from the flop's group starts with a spare buffer at the link and ends with one at the
# flop, with more between them where the way is longer than repeat_distance, so that neither the hold buffer nor
# the flop drives the long wire. Buffers alone keep each chain's polarity, which the scan test expects from the
# chain's length.
foreach flop $new_flops chain $assignment {
  lassign $link_choice($flop,$chain) cost before after distance
  set link [[$after findITerm SI] getNet]
  set scan_in $link
  set far [expr {[eco_distance [eco_point $flop] [eco_point $after]] > $drive_distance}]
  if {$far} {
    set role "scan link into [$flop getName]"
    set repeater [take_spare BUFx4f_ASAP7_75t_L [eco_point $after] $role]
    eco_connect $repeater A $link
    set scan_in [repeat_toward [eco_output $repeater scan_in_$chain] [eco_point $repeater] [eco_point $flop] \
      $role scan_in_$chain]
  }
  eco_connect $flop SI $scan_in
  eco_connect $flop SE [nearest_scan_enable [eco_point $flop]]
  set scan_out [[$flop findITerm QN] getNet]
  if {$far} {
    set role "scan link out of [$flop getName]"
    set driver [take_spare BUFx4f_ASAP7_75t_L [eco_point $flop] $role]
    eco_connect $driver A $scan_out
    set scan_out [repeat_toward [eco_output $driver scan_out_$chain] [eco_point $driver] [eco_point $after] \
      $role scan_out_$chain]
  }
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect $scan_out
  puts [format "eco: %s joins chain %d between %s and %s, %.1f um of links" [$flop getName] $chain \
    [$before getName] [$after getName] $distance]
}

# Refuse a used spare with an input still tied, and keep repairs away from it as before
foreach entry $spare_used {
  set inst [eco_find_inst [lindex $entry 0]]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match spare_* [[$iterm getNet] getName]]} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
}
# Refuse a touched net that the released database wires above M5
set high {}
foreach name $touched {
  if {![wiring_below [$block findNet $name] $eco_layers]} {
    lappend high $name
  }
}
if {[llength $high]} {
  error "eco: [llength $high] touched nets are wired above M5: $high"
}
puts "eco: [llength $spare_used] spare cells used, [llength $touched] nets to route"
