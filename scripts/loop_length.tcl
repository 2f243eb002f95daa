# Step loop length
source scripts/open_design.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/ime/final.odb"}]
set target_length 9
set bank_pattern {u_ref_*.u_macro}
set center_pattern {*s9_center*}

# Register graph
# Registers and SRAMs are the nodes that count, each a cycle. Scan inputs and scan enables
# are left out, because shift paths carry no function. A clock gate passes its enable on to
# the clock pins of the registers it gates, which then load in that same cycle.
proc build_graph {block} {
  global successors predecessors sequential
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set clock_gate [string match ICG* [$master getName]]
    set sequential($name) [expr {[$master isBlock] || ([$master isSequential] && !$clock_gate)}]
    set successors($name) {}
    set predecessors($name) {}
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$output getNet] getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set pin [[$sink getMTerm] getName]
        set target [[$sink getInst] getName]
        if {$pin in {SI SE}} {
          continue
        }
        lappend successors($name) $target
        lappend predecessors($target) $name
      }
    }
  }
}

# Find the fewest registers from one node to every other
# Distances count the registers entered, so a start register itself is not counted going
# forward, and a path back toward it counts it once.
proc registers_from {start links_name parents_name} {
  upvar 1 $parents_name parents
  upvar #0 $links_name links
  global sequential
  array unset parents
  set distance($start) 0
  set parents($start) ""
  set level 0
  set frontier [list $start]
  while {[llength $frontier]} {
    set queue $frontier
    set frontier {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
      set node [lindex $queue $index]
      if {$distance($node) != $level} {
        continue
      }
      foreach next $links($node) {
        if {$links_name eq "successors"} {
          set weight $sequential($next)
        } else {
          set weight $sequential($node)
        }
        set reached [expr {$level + $weight}]
        if {![info exists distance($next)] || $reached < $distance($next)} {
          set distance($next) $reached
          set parents($next) $node
          if {$weight} {
            lappend frontier $next
          } else {
            lappend queue $next
          }
        }
      }
    }
    incr level
  }
  return [array get distance]
}

proc run_check {} {
  global database target_length bank_pattern center_pattern sequential
  set block [open_design $database]
  puts "loop_length: [llength [$block getInsts]] instances in $database"
  build_graph $block

  # Find the reference banks and the center registers
  set banks {}
  set centers {}
  foreach name [array names sequential] {
    if {!$sequential($name)} {
      continue
    }
    if {[string match $bank_pattern $name]} {
      lappend banks $name
    } elseif {[string match $center_pattern $name]} {
      lappend centers $name
    }
  }
  if {[llength $banks] != 4 || ![llength $centers]} {
    error "found [llength $banks] reference banks and [llength $centers] center registers"
  }
  puts "loop_length: [llength $banks] reference banks, [llength $centers] center registers"

  # Take the shortest cycle through a bank and a center register
  set best 0
  foreach bank [lsort $banks] {
    array set forward [registers_from $bank successors forward_parents]
    array set backward [registers_from $bank predecessors backward_parents]
    set bank_best 0
    foreach center $centers {
      if {![info exists forward($center)] || ![info exists backward($center)]} {
        continue
      }
      set length [expr {$forward($center) + $backward($center)}]
      if {!$bank_best || $length < $bank_best} {
        set bank_best $length
        set bank_center $center
      }
    }
    if {!$bank_best} {
      puts "loop_length: $bank: no cycle through a center register"
      continue
    }
    puts "loop_length: $bank: $bank_best registers through $bank_center"
    if {!$best || $bank_best < $best} {
      set best $bank_best

      # Trace the registers of the cycle in order, from the bank on
      set path {}
      for {set node $bank_center} {$node ne $bank} {set node $forward_parents($node)} {
        set path [linsert $path 0 $node]
      }
      for {set node $backward_parents($bank_center)} {$node ne $bank} {set node $backward_parents($node)} {
        lappend path $node
      }
      set cycle [list $bank]
      foreach node $path {
        if {$sequential($node)} {
          lappend cycle $node
        }
      }
    }
    array unset forward
    array unset backward
  }
  if {!$best} {
    error "no cycle runs through a reference bank and a center register"
  }

  # Report the cycle
  set stage 0
  foreach register $cycle {
    puts [format "loop_length: stage %d  %s" [incr stage] $register]
  }
  return [list [expr {$best == $target_length}] "shortest step loop $best cycles, target $target_length"]
}

if {[catch run_check result]} {
  puts "loop_length: FAIL, could not run: $result"
  exit 1
}
lassign $result passed figure
puts "loop_length: [expr {$passed ? "PASS" : "FAIL"}], $figure"
exit [expr {!$passed}]
