# Scan shift simulation
source flow/settings.tcl
source scripts/simulation.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/ime/final.odb"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks/scan_shift"}]

proc run_check {} {
  global database netlist out_dir

  # Prepare the netlist and models
  set netlist [netlist_of $database $netlist $out_dir]
  set models [write_models $out_dir/models]

  # Count the scan flops in the netlist
  # An unused spare flop stays out of the chains, so it is counted apart. A spare that an ECO uses drives a net from
  # QN and joins a chain.
  global spare_prefix
  set channel [open $netlist]
  set instances [regexp -all -inline {\n\s*SDF[HL]x\d+_ASAP7_75t_S?[LR]\s+\\?(\S+)\s+\(([^;]*)\);} [read $channel]]
  close $channel
  set scan_flops 0
  set spare_flops 0
  foreach {text name pins} $instances {
    if {[string match ${spare_prefix}* $name] && ![string match *.QN(* $pins]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
  if {$scan_flops == 0} {
    error "no scan flops in $netlist"
  }
  puts "scan_shift: $netlist holds $scan_flops scan flops and $spare_flops spare flops outside the chains"

  # Compile and shift
  # Icarus cannot model the kit's conditional clock-to-output paths and says so for every flop.
  # The SRAMs see unknown addresses while the chains shift, and their warnings are only counted.
  set image $out_dir/scan_shift.vvp
  run_tool "iverilog" 900 $out_dir/compile.log {sorry: ifnone} \
    "iverilog -g2012 -o $image -s scan_shift_tb tests/scan_shift_tb.sv $netlist [join $models]"
  set lines [run_tool "vvp" 1800 $out_dir/simulation.log {^warning: ce_in=1} "vvp -n $image +scan_flops=$scan_flops"]

  # Pass only on the bench's own verdict
  set failed [llength [lsearch -all -regexp $lines {^SCAN FAIL}]]
  set passed [llength [lsearch -all -regexp $lines {^SCAN PASS}]]
  if {!$failed && $passed != 1} {
    error "the bench gave no verdict, see $out_dir/simulation.log"
  }
  set lengths {}
  foreach line $lines {
    if {[regexp {^scan_shift: chain +\d+: (\d+) flops} $line -> length]} {
      lappend lengths $length
    }
  }
  set figure "[llength $lengths] of 16 chains intact"
  if {[llength $lengths]} {
    append figure ", [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  }
  return [list [expr {!$failed}] "$figure, $scan_flops scan flops, $spare_flops spare flops left out"]
}

if {[catch run_check result]} {
  puts "scan_shift: FAIL, could not run: $result"
  exit 1
}
lassign $result passed figure
puts "scan_shift: [expr {$passed ? "PASS" : "FAIL"}], $figure"
exit [expr {!$passed}]
