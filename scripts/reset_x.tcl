# Reset from unknown state
source scripts/simulation.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]
set case_dir [expr {[info exists ::env(CASE)] ? $::env(CASE) : "tests/cases/threshold"}]
set result_limit [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : 0}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks/reset_x"}]
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]

proc run_check {} {
  global database netlist case_dir result_limit out_dir design_json
  file mkdir $out_dir
  set models [write_models $out_dir/models]

  # Simulate the RTL, or a netlist when a netlist or database is given
  if {$netlist eq "" && $database eq ""} {
    set channel [open $design_json]
    set text [read $channel]
    close $channel
    if {![regexp {"files":\s*\[([^\]]*)\]} $text -> listed]} {
      error "no RTL files in $design_json"
    }
    set sources [regexp -all -inline {[A-Za-z0-9_./]*rtl/[A-Za-z0-9_]+\.sv} $listed]
    set design RTL
  } else {
    set sources [list [netlist_of $database $netlist $out_dir]]
    set design [lindex $sources 0]
  }
  puts "reset_x: $design, [llength $sources] files"
  if {![file isdirectory $case_dir]} {
    error "no case folder $case_dir"
  }

  # Compile and run
  # Icarus cannot model the kit's conditional clock-to-output paths and says so for every flop,
  # and it notes each always_comb that it wakes on a whole vector. It skips the RTL's concurrent
  # assertions, which the sign-off bench runs. The case files are shorter than the bench's arrays.
  set image $out_dir/reset_x.vvp
  run_tool "iverilog" 900 $out_dir/compile.log {sorry: (ifnone|constant selects)} \
    "iverilog -g2012 -gsupported-assertions -o $image -s reset_x_tb tests/reset_x_tb.sv [join $sources] [join $models]"
  set arguments "+case=$case_dir"
  if {$result_limit > 0} {
    append arguments " +results=$result_limit"
  }
  set lines [run_tool "vvp" 3600 $out_dir/simulation.log {Not enough words in the file} "vvp -n $image $arguments"]

  # Pass only on the bench's own verdict
  set failed [lsearch -all -inline -regexp $lines {^RESET_X FAIL}]
  set passed [lsearch -all -inline -regexp $lines {^RESET_X PASS}]
  if {![llength $failed] && [llength $passed] != 1} {
    error "the bench gave no verdict, see $out_dir/simulation.log"
  }
  if {[llength $failed]} {
    return [list 0 "[regsub {^RESET_X FAIL: } [lindex $failed end] {}] ($design)"]
  }
  return [list 1 "[regsub {^RESET_X PASS: } [lindex $passed end] {}] ($design)"]
}

if {[catch run_check result]} {
  puts "reset_x: FAIL, could not run: $result"
  exit 1
}
lassign $result passed figure
puts "reset_x: [expr {$passed ? "PASS" : "FAIL"}], $figure"
exit [expr {!$passed}]
