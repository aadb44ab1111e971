# The SLVT twin of a placed cell
# slvt_twin returns the SLVT master of the same function and size as an
# RVT or LVT instance's. The twin must have the same outline and pin shapes,
# so that swapping to it changes no wire, fill or placement. It stops on an
# instance that has no such twin.
proc slvt_twin { inst } {
  set master [$inst getMaster]
  if { ![regexp {^(.*_ASAP7_75t)_(R|L)$} [$master getName] -> stem vt] } {
    error "slvt_twin: [$inst getName] is a [$master getName], not an RVT or LVT cell"
  }
  set twin [[ord::get_db] findMaster ${stem}_SL]
  if { $twin == "NULL" } {
    error "slvt_twin: no cell ${stem}_SL"
  }
  set shapes_of { { cell } {
    set shapes [list [$cell getWidth] [$cell getHeight]]
    foreach term [$cell getMTerms] {
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    return $shapes
  } }
  if { [apply $shapes_of $master] != [apply $shapes_of $twin] } {
    error "slvt_twin: [$twin getName] differs from [$master getName] in outline or pins"
  }
  return $twin
}
