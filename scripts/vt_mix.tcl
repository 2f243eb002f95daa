# Threshold voltage mix
source scripts/open_design.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/ime/final.odb"}]
set slvt_limit 28.0

proc run_check {} {
  global database slvt_limit
  set block [open_design $database]

  # Count the standard cells by threshold voltage
  # Macros and cells without function are left out. Every other cell must have a known
  # threshold voltage.
  foreach vt {SLVT LVT RVT} {
    set count($vt) 0
    set area($vt) 0.0
  }
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    switch -regexp [$master getName] {
      {_ASAP7_75t_SL$} {set vt SLVT}
      {_ASAP7_75t_L$} {set vt LVT}
      {_ASAP7_75t_R$} {set vt RVT}
      default {
        dict incr unknown [$master getName]
        continue
      }
    }
    incr count($vt)
    set area($vt) [expr {$area($vt) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  if {[dict size $unknown]} {
    error "cells of no known threshold voltage: [dict keys $unknown]"
  }
  set cells [expr {$count(SLVT) + $count(LVT) + $count(RVT)}]
  set total_area [expr {$area(SLVT) + $area(LVT) + $area(RVT)}]
  if {$cells == 0} {
    error "no standard cells in $database"
  }

  # Report the shares
  puts "vt_mix: $cells standard cells in $database"
  foreach vt {SLVT LVT RVT} {
    puts [format "vt_mix: %-4s %6d cells %5.1f%%  %9.1f um2 %5.1f%% of the area" $vt $count($vt) \
      [expr {100.0 * $count($vt) / $cells}] $area($vt) [expr {100.0 * $area($vt) / $total_area}]]
  }
  set share [expr {100.0 * $count(SLVT) / $cells}]
  return [list [expr {$share <= $slvt_limit}] [format "SLVT %.1f%% of %d cells, limit %.0f%%" $share $cells $slvt_limit]]
}

if {[catch run_check result]} {
  puts "vt_mix: FAIL, could not run: $result"
  exit 1
}
lassign $result passed figure
puts "vt_mix: [expr {$passed ? "PASS" : "FAIL"}], $figure"
exit [expr {!$passed}]
