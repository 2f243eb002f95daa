# Timing by path class, with the worst refill input path in parts
#
#   STAGE=5_place openroad -exit -no_splash scripts/path_classes.tcl
#   STAGE=final SPEF_SLOW=.../SS.spef SPEF_FAST=.../FF.spef openroad ... (same script)
#
# A report for trials, not a check. It reads a checkpoint with the flow's constraints and the flow's parasitic
# estimate for that checkpoint, or sign-off's SPEF where given, and lists the worst setup slack at the slow corner and
# the worst hold slack at the fast corner of each class of path: each port group in and out, the ready outputs, the
# result_ready input, each stage of the step loop, and the SRAM inputs and outputs. It then takes the worst refill
# input path apart: driver and port, input buffer, hold buffers, other buffers, logic, wire, the port register's clock
# against the reference of the port budget, setup time and uncertainty.
source flow/common.tcl
set stage $::env(STAGE)
open_checkpoint $stage
read_sdc $flow_sdc
set_wire_parasitics
if {[info exists ::env(SPEF_SLOW)] && [info exists ::env(SPEF_FAST)]} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
  set source "sign-off SPEF"
} elseif {$stage eq "7_groute"} {
  estimate_parasitics -global_routing
  set source "global-route estimate"
} elseif {$stage in {8_droute final}} {
  estimate_stage_parasitics $stage
  set source "flow's extraction"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}
set report [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build_dir/reports/${stage}_classes.txt"}]
file mkdir [file dirname $report]
set channel [open $report w]
proc emit {text} {
  puts $::channel $text
  puts $text
}
emit "path_classes: $stage, grade $grade_mhz MHz (period $grade_period ps), $source"

# Classes of paths
set macros [get_cells -quiet -filter "ref_name =~ fakeram_*" *]
if {![llength $macros]} {
  error "no SRAM in $stage"
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
set classes [list \
  refill_in [list -from [get_ports {ref_valid ref_first ref_row_start ref_row_tag[*] ref_data[*]}]] \
  ref_ready_out [list -to [get_ports ref_ready]] \
  current_in [list -from [get_ports {cur_valid cur_first cur_row_start cur_row_tag[*] cur_data[*]}]] \
  cur_ready_out [list -to [get_ports cur_ready]] \
  command_in [list -from [get_ports {cmd_valid cmd_data[*]}]] \
  cmd_ready_out [list -to [get_ports cmd_ready]] \
  result_ready_in [list -from [get_ports result_ready]] \
  result_out [list -to [get_ports {result_valid result_data[*]}]] \
  sram_in [list -to $macro_inputs] \
  sram_out [list -from $macros]]
foreach name {s1_addr s2_read s3_align s4_diff s5_tree1 s6_tree2 s7_acc s8_cmp s9_center} {
  set pins [get_pins -quiet -hierarchical *${name}*/D]
  if {[llength $pins]} {
    lappend classes $name [list -to $pins]
  }
}
lappend classes all {}

# Worst setup at slow and hold at fast of each class
emit [format "%-16s %10s  %-50s %10s  %s" class "setup/ps" "worst setup endpoint" "hold/ps" "worst hold endpoint"]
foreach {name selection} $classes {
  set row [format "%-16s" $name]
  foreach {corner delay} {slow max fast min} {
    set ends [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 {*}$selection]
    if {![llength $ends]} {
      append row [format " %10s  %-50s" - "no path"]
      continue
    }
    set end [lindex $ends 0]
    append row [format " %10.1f  %-50s" [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
  }
  emit [string trimright $row]
}

# Take a path apart
proc path_parts {end budget check} {
  set points [get_property $end points]
  set first [get_property [lindex $points 0] arrival]
  set parts [dict create]
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous_arrival}]
      # An arc that ends on a cell's output is the cell's delay, and any other is wire
      if {[get_property $pin direction] eq "output" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
        set cell [get_full_name [get_cells -of_objects $pin]]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match input* $cell]} {
          set kind "input buffer"
        } elseif {[string match hold* $cell] || [string match HB* $master]} {
          set kind "hold buffers"
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
          set kind "other buffers"
        } else {
          set kind "logic"
        }
        dict set parts $kind [expr {([dict exists $parts $kind] ? [dict get $parts $kind] : 0.0) + $delay}]
        emit [format "    %-28s %-24s %7.1f ps" $cell $master $delay]
      } else {
        dict set parts wire [expr {([dict exists $parts wire] ? [dict get $parts wire] : 0.0) + $delay}]
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
  set capture [sta::time_sta_ui [$end target_clk_delay]]
  set setup [sta::time_sta_ui [$end margin]]
  set required [sta::time_sta_ui [$end data_required_time]]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  # Uncertainty is what the required time holds beyond the capture clock, the check and, for setup, the period
  if {$check eq "setup"} {
    set uncertainty [expr {$::grade_period + $capture - $setup - $required}]
  } else {
    set uncertainty [expr {$required - $capture - $setup}]
  }
  set reference [expr {$first - $budget}]
  emit [format "    reference of the budget plus driver: %.1f ps, budget %.1f ps, port pin at %.1f ps" $reference $budget $first]
  foreach kind {"input buffer" "hold buffers" "other buffers" logic wire} {
    emit [format "    %-16s %7.1f ps" $kind [expr {[dict exists $parts $kind] ? [dict get $parts $kind] : 0.0}]]
  }
  emit [format "    %-16s %7.1f ps (capture clock %.1f ps against the reference plus driver)" "clock early" \
    [expr {$reference - $capture}] $capture]
  emit [format "    %-16s %7.1f ps" "setup or hold" $setup]
  emit [format "    %-16s %7.1f ps" "uncertainty" $uncertainty]
  emit [format "    %-16s %7.1f ps" "slack" [sta::time_sta_ui [$end slack]]]
}

# The worst refill input path, at slow for setup and at fast for hold
set refill [get_ports {ref_valid ref_first ref_row_start ref_row_tag[*] ref_data[*]}]
set budget [expr {65 * $grade_period / 100}]
foreach {corner delay} {slow max fast min} {
  set end [lindex [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -from $refill] 0]
  emit "Worst refill input path, $corner corner, [expr {$delay eq "max" ? "setup" : "hold"}]: [get_full_name [$end pin]]"
  path_parts $end [expr {$delay eq "max" ? $budget : 0}] [expr {$delay eq "max" ? "setup" : "hold"}]
}
close $channel
