# Design access
source flow/settings.tcl

# Open a database, or link a netlist with the kit's LEF for every threshold voltage
# A linked netlist has no Liberty, which the structural checks do not need.
proc open_design {path} {
  global tech_lef macro_lefs platform_dir design_top
  if {![file exists $path]} {
    error "no database or netlist $path"
  }
  if {[file extension $path] ne ".v"} {
    read_db $path
    return [ord::get_db_block]
  }
  suppress_message ORD 2011
  read_lef $tech_lef
  foreach vt {L SL R} {
    read_lef [lindex [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef] 0]
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_verilog $path
  link_design $design_top
  return [ord::get_db_block]
}

# Tell cells without function, such as taps, fillers and decaps
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}
