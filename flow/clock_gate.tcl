# Clock gate of a flop

# Find the clock gate above a flop, or "ungated"
# The trace passes buffers and inverters, so it also serves after the clock tree is built.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unclocked
    }
    if {[llength [$net getBTerms]]} {
      return ungated
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return unclocked
    }
    set gate [$driver getInst]
    set master_name [[$gate getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [$gate getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master_name]} {
      return unclocked
    }
    set net [[$gate findITerm A] getNet]
  }
  error "clock trace deeper than 64 cells from [$inst getName]"
}
