# Step limit through the spare cells
# Sourced by eco/netlist.tcl on a released database. Both grades come from one synthesized netlist, so the
# synthesized cells named below are the same in either database.

source flow/clock_gate.tcl
source eco/wire_layers.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_prefix eco_step_limit
# A tap's spare inverter that lies farther than drive_distance from its loads is repeated, and a scan link that
# reaches farther than drive_distance from a new flop is driven by spare buffers, none of which drives a wire longer
# than repeat_distance: the 1.25 GHz grade's first trial missed the slew limit on taps 118 and 123 um long and on a
# buffered scan link of 181 um, and met it on links of 106 um.
set drive_distance 30.0
set repeat_distance 100.0

# The ECO remakes only these masks, so every net that it touches must lie on them in the released database
set eco_layers {M1 M2 M3 M4 M5 V0 V1 V2 V3 V4}

# Signals of the released logic that the patch reads
# eco/anchors.py finds the synthesized cell that drives each by its function. A name ending in _n is the complement.
# eight_steps_n is the released compare with eight steps, an OR4 that only the step control's search_go and
# search_done read, or an AND4 of the count bits whose only load is the inverter that gives it.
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

# Spare inverters: an INVx2, or a NAND2 or NOR2 with its inputs joined, of which each group has three
set inverter_masters {INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L}
proc eco_inverter {inst net} {
  foreach pin [expr {[string match INV* [[$inst getMaster] getName]] ? "A" : "A B"}] {
    eco_connect $inst $pin $net
  }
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

# Find the copies of a signal
# Repair buffered most signals after synthesis, so the net that the anchor drives and every net below it through
# buffers and hold buffers carry the same value.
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

# Give a group's first unused inverter master, or nothing
proc group_inverter {group} {
  global spare_free inverter_masters
  foreach master $inverter_masters {
    if {[info exists spare_free($group,$master)] && [llength $spare_free($group,$master)]} {
      return $master
    }
  }
  return ""
}

# Tap a signal through a spare inverter beside its copy, which gives the complement, or with polarity same, the
# signal itself
# The inverter comes from the group nearest a pin of the copy, so that the copy sees a short stub, and legs longer
# than drive_distance are repeated by spare inverters at most leg_distance apart, with one more inverter at the end
# where their count would leave the wrong polarity. The spare buffers are kept for the scan links. A group's
# inverter is its INVx2, or else a NAND2 or NOR2 with its inputs joined.
set leg_distance 50.0
# Pair a pin of a copy of a signal with the nearest free inverter, preferring the pair nearest the loads
# Returns the cost, the copy, the group, the stub's length and the inverter's master, or nothing. The signals in
# driver_taps are tapped beside a copy's driver: a tap is routed again with the whole copy, and a copy of a command
# bit that runs 110 um from a BUFx3 came out of the reroute 35% longer, which took its loads from 0.155 to 0.347 ns
# of slew on the 1.25 GHz grade.
set driver_taps {}
proc tap_pairing {signal point {most_buffers ""}} {
  global anchors group_centre
  lassign [dict get $anchors $signal] inst_name pin
  set net [[[eco_find_inst $inst_name] findITerm $pin] getNet]
  set best ""
  foreach {copy depth} [copy_depths $net] {
    if {($most_buffers ne "" && $depth > $most_buffers) || ![wiring_below $copy $::eco_layers]} {
      continue
    }
    set pins [expr {$signal in $::driver_taps ? [list [$copy getFirstOutput]] : [$copy getITerms]}]
    foreach iterm $pins {
      set at [eco_point $iterm]
      foreach group [lsort [array names group_centre]] {
        if {[set master [group_inverter $group]] eq ""} {
          continue
        }
        set cost [expr {4.0 * [eco_distance $at $group_centre($group)] + [eco_distance $group_centre($group) $point]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $copy $group [eco_distance $at $group_centre($group)] $master]
        }
      }
    }
  }
  return $best
}

# Plan the groups whose inverters repeat a leg
# Each repeater comes from the group within the leg's reach (leg_distance, or the signal's leg_reach) that lies
# nearest the loads and at least 10 um nearer than the last driver. Where that walk stops in a channel whose next
# group lies out of reach, the leg takes the shortest chain of groups within reach of each other instead, in which a
# step to a group whose INVx2 cells are all taken counts 2.5 times its length: a NAND2 repeater took 57 to 85 ps a
# step at the slow corner where an INVx2 took 32 ps, and a leg of five of them missed setup by 45.5 ps on the
# 1.0 GHz grade.
proc leg_groups {from point role limit} {
  global spare_free group_centre drive_distance
  set start $from
  set steps {}
  while {[set left [eco_distance $from $point]] > $drive_distance} {
    set next ""
    foreach group [lsort [array names group_centre]] {
      if {[group_inverter $group] eq ""} {
        continue
      }
      set reach [eco_distance $from $group_centre($group)]
      set rest [eco_distance $group_centre($group) $point]
      if {$reach <= $limit && $rest < $left - 10.0 && ($next eq "" || $rest < $next_rest)} {
        set next $group
        set next_rest $rest
        set next_reach $reach
      }
    }
    if {$next eq ""} {
      return [shortest_leg $start $point $role $limit]
    }
    lappend steps [list $next $next_reach $next_rest]
    set from [eco_point [lindex $spare_free($next,[group_inverter $next]) 0]]
  }
  return $steps
}

proc shortest_leg {from point role limit} {
  global spare_free group_centre drive_distance
  set places {}
  foreach group [lsort [array names group_centre]] {
    if {[group_inverter $group] ne ""} {
      dict set places $group [eco_point [lindex $spare_free($group,[group_inverter $group]) 0]]
    }
  }
  set cost [dict create start 0.0]
  set place [dict create start $from]
  set previous [dict create]
  set open [list start]
  set done {}
  set last ""
  while {[llength $open]} {
    set node [lindex [lsort -command [list apply {{cost a b} {
      expr {[dict get $cost $a] < [dict get $cost $b] ? -1 : [dict get $cost $a] > [dict get $cost $b] ? 1 : 0}
    }} $cost] $open] 0]
    set open [lsearch -all -inline -exact -not $open $node]
    lappend done $node
    set at [dict get $place $node]
    if {$node ne "start" && [eco_distance $at $point] <= $drive_distance} {
      set last $node
      break
    }
    dict for {group there} $places {
      set reach [eco_distance $at $there]
      if {$group in $done || $reach > $limit} {
        continue
      }
      set weight [expr {[string match INV* [group_inverter $group]] ? 1.0 : 2.5}]
      set total [expr {[dict get $cost $node] + $weight * $reach}]
      if {![dict exists $cost $group] || $total < [dict get $cost $group]} {
        dict set cost $group $total
        dict set place $group $there
        dict set previous $group $node
        if {$group ni $open} {
          lappend open $group
        }
      }
    }
  }
  if {$last eq ""} {
    error [format "eco: no spare inverter repeats %s between %.1f %.1f and %.1f %.1f um" $role {*}$from {*}$point]
  }
  set chain {}
  for {set node $last} {$node ne "start"} {set node [dict get $previous $node]} {
    set chain [linsert $chain 0 $node]
  }
  set steps {}
  set at $from
  foreach group $chain {
    set there [dict get $places $group]
    lappend steps [list $group [eco_distance $at $there] [eco_distance $there $point]]
    set at $there
  }
  puts [format "eco: %s takes the shortest chain of %d groups" $role [llength $chain]]
  return $steps
}

proc inverted_tap {signal point role name {most_buffers ""} {polarity complement}} {
  global spare_free group_centre drive_distance leg_distance inverter_masters
  set best [tap_pairing $signal $point $most_buffers]
  if {$best eq ""} {
    error "eco: no spare inverter serves a copy of $signal"
  }
  set best [lrange $best 1 end]
  lassign $best copy group stub master
  set inverter [use_spare $group $master "$role, inverter at the tap" [format "%.1f um from the copy" $stub]]
  eco_inverter $inverter $copy
  set out [eco_output $inverter $name]
  set from [eco_point $inverter]
  set inverted 1

  # Repeat the leg toward the loads
  set index 0
  set limit [expr {[info exists ::leg_reach($signal)] ? $::leg_reach($signal) : $leg_distance}]
  foreach step [leg_groups $from $point $role $limit] {
    lassign $step next next_reach next_rest
    set repeater [use_spare $next [group_inverter $next] "$role, repeater [incr index]" \
      [format "%.1f um on from the last driver, %.1f um left" $next_reach $next_rest]]
    eco_inverter $repeater $out
    set out [eco_output $repeater ${name}_repeat_$index]
    set from [eco_point $repeater]
    set inverted [expr {!$inverted}]
  }
  if {$inverted != ($polarity eq "complement")} {
    set last [take_spare $inverter_masters $from "$role, polarity"]
    eco_inverter $last $out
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

# Load and clear the shadow register, bits 18 to 16 of the configuration word
#   s_next = reset_n and (take_config ? data : s)
# Each bit's AOI22 takes take_config and the data and hold terms, which are formed with the reset ahead of it:
#   D = AOI22 (take_config, data and reset_n, hold, s), hold = not take_config and reset_n,
# so each flop stores not s_next and its QN is s. A clear leaves s at 0. Only the active-high reset is needed:
# data and reset_n is NOR2 (not data, reset), and hold is NOR2 (take_config, reset).
# Every released signal is tapped through a spare inverter beside its copy, so that a released net gains one pin and
# a short stub. The copy of take_config that reaches the decoder runs over 110 um from the command port and stands
# at the slew limit: the aa1ad0c builds loaded it with three gates, took 10 of its pins to 0.326 ns, and missed
# setup into the shadow register by 37.5 ps on the 1.0 GHz grade. take_config is therefore taken from its complement,
# which an inverter among the decoder's registers gives.
foreach bit {0 1 2} {
  set shadow_mux($bit) [take_spare AOI22x1_ASAP7_75t_L $decoder_point "shadow bit $bit load"]
  set shadow($bit) [take_spare SDFHx1_ASAP7_75t_L [eco_point $shadow_mux($bit)] "shadow bit $bit"]
  set shadow_q($bit) [eco_output $shadow($bit) pending_step_limit_$bit]
  set shadow_polarity($bit) true
}
set shadow_point [eco_centre [lmap bit {0 1 2} {set shadow_mux($bit)}]]

# One hold gate a group, and the data terms
# The reset and take_config are connected once every gate is taken, so that their inverters do not take the
# gates beside the register.
set reset_loads {}
set config_loads {}
array set shadow_hold {}
foreach bit {0 1 2} {
  set mux $shadow_mux($bit)
  set group [lindex [split [$mux getName] _] 1]
  if {![info exists shadow_hold($group)]} {
    set gate [take_spare NOR2x1_ASAP7_75t_L [eco_point $mux] "shadow hold"]
    lappend config_loads [list $gate A]
    lappend reset_loads $gate
    set shadow_hold($group) [eco_output $gate shadow_hold_$group]
  }
  lappend config_loads [list $mux A1]
  eco_connect $mux B1 $shadow_hold($group)
  eco_connect $mux B2 $shadow_q($bit)
  eco_connect $shadow($bit) D [eco_output $mux pending_step_limit_${bit}_next]
  set gate [take_spare NOR2x1_ASAP7_75t_L [eco_point $mux] "shadow bit $bit data"]
  set data_gate($bit) $gate
  lappend reset_loads $gate
  eco_connect $mux A2 [eco_output $gate shadow_data_$bit]
}

# take_config from its complement
# The taps on the way of take_config and take_header come first, so that they get the groups' INVx2 cells.
set config_point [eco_centre [lmap load $config_loads {lindex $load 0}]]
set shadow_config [inverted_tap take_config_n $config_point "shadow load" shadow_config]
foreach load $config_loads {
  eco_connect {*}$load $shadow_config
}
# Header register, loaded at each header with the step count at which the limit stops the search
# The register holds the limit minus one, modulo 8, as in the patched RTL, so the step loop compares the step count
# with a register alone:
#   AOI22 (take_header, not stop, not take_header, QN) or OAI22 (not take_header, not stop, take_header, QN)
# stores stop at a header and keeps the register otherwise, so QN is the complement of the register.
# Its flops stand beside the step control, whose search decision reads them every cycle: with them beside the gate
# of take_header, on the 1.25 GHz grade at the far side of the block, the decision missed setup by 108 ps in a
# placement estimate. take_header and its complement come to them each through a spare inverter from an early copy
# of the other where one lies near, so that either reaches the gates one inverter after a released copy: with the
# hold term from one more inverter after the load, the 1.25 GHz grade missed setup by 17.8 ps in the estimate. The second builds took
# take_header from a late copy and missed setup by 12.9 ps at 1.25 GHz, and the third drove it over 170 um from one
# inverter.
foreach bit {0 1 2} {
  set mux [take_spare {AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L} $step_point "header bit $bit load"]
  set header_mux($bit) $mux
  set header($bit) [take_spare SDFHx1_ASAP7_75t_L [eco_point $mux] "header bit $bit"]
  set header_q($bit) [eco_output $header($bit) header_step_stop_$bit]
  eco_connect $mux B2 $header_q($bit)
  eco_connect $header($bit) D [eco_output $mux header_step_stop_${bit}_next]
}
set header_centre [eco_centre [lmap bit {0 1 2} {set header_mux($bit)}]]
# Where an early copy of only one polarity lies within drive_distance of the gates, the other polarity comes from
# one more inverter there.
array set header_pairing {}
foreach signal {take_header take_header_n} {
  set header_pairing($signal) [tap_pairing $signal $header_centre 1]
  set near($signal) [expr {$header_pairing($signal) ne "" &&
    [eco_distance $group_centre([lindex $header_pairing($signal) 2]) $header_centre] <= $drive_distance}]
}
if {$near(take_header_n) || !$near(take_header)} {
  set header_load [inverted_tap take_header_n $header_centre "header load" header_load 1]
}
if {$near(take_header)} {
  set header_hold [inverted_tap take_header $header_centre "header hold" header_hold 1]
}
if {![info exists header_hold]} {
  set inverter [take_spare $inverter_masters $header_centre "header hold"]
  eco_inverter $inverter $header_load
  set header_hold [eco_output $inverter header_hold]
} elseif {![info exists header_load]} {
  set inverter [take_spare $inverter_masters $header_centre "header load"]
  eco_inverter $inverter $header_hold
  set header_load [eco_output $inverter header_load]
}
foreach bit {0 1 2} {
  set mux $header_mux($bit)
  if {[string match AOI* [[$mux getMaster] getName]]} {
    eco_connect $mux A1 $header_load
    eco_connect $mux B1 $header_hold
  } else {
    eco_connect $mux A1 $header_hold
    eco_connect $mux B1 $header_load
  }
}

# Rebuild a command bit whose copies all run above M5
# Such a bit can be tapped nowhere without routing those layers again. Its gate, an AO32 beside the command port,
# takes inputs wired below M6, so spares there repeat its function in complement: a NAND2 and an inverter give A1
# and A2, and an AOI22 the rest. The bit's tap then starts from the AOI22.
proc copy_below {signal} {
  global anchors
  lassign [dict get $anchors $signal] inst_name pin
  set net [[[eco_find_inst $inst_name] findITerm $pin] getNet]
  foreach {copy depth} [copy_depths $net] {
    if {[wiring_below $copy $::eco_layers]} {
      return 1
    }
  }
  return 0
}
foreach bit {0 1 2} {
  set data data[expr {16 + $bit}]
  if {![dict exists $anchors $data]} {
    set data ${data}_n
  }
  if {[copy_below $data]} {
    continue
  }
  set gate [eco_find_inst [lindex [dict get $anchors $data] 0]]
  if {[[$gate getMaster] getName] ne "AO32x1_ASAP7_75t_L"} {
    error "eco: every copy of $data is wired above M5, and its gate [$gate getName] is no AO32"
  }
  set point [eco_point $gate]
  set nand [take_spare NAND2x1_ASAP7_75t_L $point "bit $bit rebuilt, A1 and A2"]
  eco_connect $nand A [[$gate findITerm A1] getNet]
  eco_connect $nand B [[$gate findITerm A2] getNet]
  set inverter [take_spare $inverter_masters $point "bit $bit rebuilt, A1 and A2 inverted"]
  eco_inverter $inverter [eco_output $nand rebuilt_${bit}_pair_n]
  set aoi [take_spare AOI22x1_ASAP7_75t_L $point "bit $bit rebuilt"]
  eco_connect $aoi A1 [eco_output $inverter rebuilt_${bit}_pair]
  foreach pin {A2 B1 B2} released {A3 B1 B2} {
    eco_connect $aoi $pin [[$gate findITerm $released] getNet]
  }
  eco_output $aoi rebuilt_$bit
  set complement [expr {[string match *_n $data] ? [string range $data 0 end-2] : "${data}_n"}]
  dict unset anchors $data
  dict set anchors $complement [list [$aoi getName] Y]
  puts "eco: every copy of $data runs above M5, so $complement comes from [$aoi getName] beside [$gate getName]"
}

# The data bits' complements: one inverter from a true bit, two from a complemented one
# The command bits reach the decoder with over 150 ps of slack at 1.25 GHz, which covers the leg of repeaters.
# At 1.25 GHz their repeaters reach 60 um, about two groups, because a leg of 27 um steps missed setup into a
# shadow flop by 22.5 ps there. An INVx2 drives 27 um in about 40 ps at the slow corner and twice that in about 55.
foreach bit {0 1 2} {
  foreach data [list data[expr {16 + $bit}] data[expr {16 + $bit}]_n] {
    lappend driver_taps $data
    if {$grade_mhz == 1250} {
      set leg_reach($data) 60.0
    }
  }
}
foreach bit {0 1 2} {
  set data data[expr {16 + $bit}]
  if {![dict exists $anchors $data]} {
    set data ${data}_n
  }
  set gate $data_gate($bit)
  set polarity [expr {[string match *_n $data] ? "same" : "complement"}]
  eco_connect $gate A [inverted_tap $data [eco_point $gate] "shadow bit $bit data" data_tap_$bit "" $polarity]
}

# The synchronized reset, whose copies near the decoder drive long nets: an ECO wire on one of them took 17 of its
# pins over the slew limit on the 1.0 GHz grade
set shadow_reset [inverted_tap reset_n [eco_centre $reset_loads] "shadow reset" shadow_reset]
foreach gate $reset_loads {
  eco_connect $gate B $shadow_reset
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
# A count bit whose true value no inverter gives takes an XOR alone. Where synthesis built the compare as an AND4
# of the count bits under an inverter, the AND4 takes the bits' equalities instead, from the other gate of each pair.
set compare [eco_find_inst $old_compare_cell]
set compare_and [string match AND4* [[$compare getMaster] getName]]
set term [expr {$compare_and ? "equals" : "differs"}]
foreach bit {0 1 2} {
  set on_complement [expr {$compare_and ? "XNOR2x1_ASAP7_75t_L" : "XOR2x1_ASAP7_75t_L"}]
  set on_true [expr {$compare_and ? "XOR2x1_ASAP7_75t_L" : "XNOR2x1_ASAP7_75t_L"}]
  set masters [expr {[lindex $step_true $bit] eq "" ? $on_complement : "$on_complement $on_true"}]
  set gate [take_spare $masters $step_point "bit $bit $term"]
  set count [expr {[[$gate getMaster] getName] eq $on_complement ? [lindex $step_n $bit] : [lindex $step_true $bit]}]
  eco_connect $gate A $count
  eco_connect $gate B $header_q($bit)
  set compare_term($bit) [eco_output $gate step_${term}_$bit]
}

# Rewire the compare's inputs
# The AND4 takes bit 2 on two inputs. The OR4's constant comes from the nearest group's first tie cell.
if {$compare_and} {
  foreach pin {A B C D} input [list $compare_term(0) $compare_term(1) $compare_term(2) $compare_term(2)] {
    eco_connect $compare $pin $input
  }
  puts "eco: $old_compare_cell and its inverter now compare the step count with the limit"
} else {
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
  foreach pin {A B C D} input [list $tie_net $compare_term(0) $compare_term(1) $compare_term(2)] {
    eco_connect $compare $pin $input
  }
  $tie_net setDoNotTouch 1
  lappend spare_used [list ${spare_prefix}${best}_tie0 $best TIELOx1_ASAP7_75t_L "constant input of $old_compare_cell"]
  puts "eco: $old_compare_cell now compares the step count with the limit, on [[[$compare findITerm Y] getNet] getName]"
}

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


# Load the header register from the subtraction
foreach bit {0 1 2} {
  eco_connect $header_mux($bit) A2 $stop_n($bit)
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

# Take every chain of the shortest length, and chains one longer where they are too few
# Each chain takes at most one new flop, so the lengths still differ by at most one.
set short_chains [lsearch -all -exact $lengths $shortest]
set next_chains [expr {[llength $short_chains] < [llength $new_flops] ? [lsearch -all -exact $lengths [expr {$shortest + 1}]] : {}}]
if {[llength $short_chains] + [llength $next_chains] < [llength $new_flops]} {
  error "eco: the chains of $shortest and [expr {$shortest + 1}] flops cannot take [llength $new_flops] new flops"
}

# Find each new flop's nearest link in each of those chains
# The new flop is ungated, and it goes where it adds no link between clock gates beyond the one that its own clock
# needs: beside an ungated flop, or, in a chain with no ungated flop, between the flops of two different gates.
array set link_choice {}
foreach flop $new_flops {
  set point [eco_point $flop]
  foreach chain [concat $short_chains $next_chains] {
    set flops [lindex $chains $chain]
    set all_gated [expr {[lsearch -exact -index 1 $flops ungated] < 0}]
    for {set index 1} {$index < [llength $flops]} {incr index} {
      lassign [lindex $flops [expr {$index - 1}]] before before_gate
      lassign [lindex $flops $index] after after_gate
      set beside_ungated [expr {$before_gate eq "ungated" || $after_gate eq "ungated"}]
      if {!$beside_ungated && !($all_gated && $before_gate ne $after_gate)} {
        continue
      }
      set distance [expr {[eco_distance $point [eco_point $before]] + [eco_distance $point [eco_point $after]]}]

      # Prefer a link with a hold buffer, whose net carries nothing but the scan data
      if {![wiring_below [[$after findITerm SI] getNet] $eco_layers]} {
        continue
      }
      set driver [[[[$after findITerm SI] getNet] getFirstOutput] getInst]
      set buffered [expr {![string match SDF* [[$driver getMaster] getName]]}]
      set cost [expr {$distance + ($buffered ? 0 : 1000) + ($chain in $next_chains ? 1e6 : 0)}]
      if {![info exists link_choice($flop,$chain)] || $cost < [lindex $link_choice($flop,$chain) 0]} {
        set link_choice($flop,$chain) [list $cost $before $after $distance]
      }
    }
  }
}

# Give the flops different chains with the least link length in all, every chain of the shortest length among them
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

# The longer chains offered are those with the nearest links, twice as many as the flops that the short chains leave
proc chain_cost {chain} {
  global new_flops link_choice
  set costs [lmap flop $new_flops {expr {[info exists link_choice($flop,$chain)] ? [lindex $link_choice($flop,$chain) 0] : 1e9}}]
  return [tcl::mathfunc::min {*}$costs]
}
set extra [expr {[llength $new_flops] - [llength $short_chains]}]
set candidates $short_chains
if {$extra > 0} {
  set ranked [lsort -real -index 1 [lmap chain $next_chains {list $chain [chain_cost $chain]}]]
  lappend candidates {*}[lmap entry [lrange $ranked 0 [expr {2 * $extra - 1}]] {lindex $entry 0}]
}
lassign [best_assignment $new_flops $candidates] total assignment
set unused [lmap chain $short_chains {expr {$chain in $assignment ? [continue] : $chain}}]
if {$total eq "" || ($extra > 0 && [llength $unused])} {
  error "eco: the chains of $shortest and [expr {$shortest + 1}] flops cannot take [llength $new_flops] new flops"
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
# the flop drives the long wire. A short link out of the flop gets the buffer at the flop as well: the flop's QN
# on the next scan input alone missed hold by 1.9 ps at FF over a 10 um link on the 1.25 GHz grade. Buffers alone keep each chain's polarity, which the scan test expects from the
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
  set role "scan link out of [$flop getName]"
  set driver [take_spare BUFx4f_ASAP7_75t_L [eco_point $flop] $role]
  eco_connect $driver A $scan_out
  set scan_out [eco_output $driver scan_out_$chain]
  if {$far} {
    set scan_out [repeat_toward $scan_out [eco_point $driver] [eco_point $after] $role scan_out_$chain]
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
