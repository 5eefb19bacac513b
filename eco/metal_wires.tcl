# Wire layers of a net, for metal-only ECO 2

# Does a net have wires above M4
# Every net whose pins change is routed again on M4 and below, so the edit changes no pin of a net that has wires
# on M5 or higher: those wires would change masks from M5 up.
proc above_m4 {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set item [$path_shape cget -shape]
      if {[$item isVia]} {
        set via [$item getTechVia]
        if {$via eq "NULL"} {
          set via [$item getVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$item getTechLayer] getName]
      }
      if {$layer ni {M1 M2 M3 M4}} {
        return 1
      }
    }
  }
  return 0
}
