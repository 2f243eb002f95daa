# Layers of a net's wiring

# List the metal and cut layers that a wire uses
proc wire_layers {wire} {
  set layers {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
        foreach via_box [$via getBoxes] {
          lappend layers [[$via_box getTechLayer] getName]
        }
      } elseif {[$box getTechLayer] ne "NULL"} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  return [lsort -unique $layers]
}

# Tell whether a net's wiring stays on the layers that the ECO may remake
proc wiring_below {net layers} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 1
  }
  foreach layer [wire_layers $wire] {
    if {$layer ni $layers} {
      return 0
    }
  }
  return 1
}
