# Faster twins for named clock leaf buffers on the routed database
# CLOCK_LEAF_SLVT lists clock buffers that take the SLVT cell of the same
# function and size. The twin has the same outline and pin shapes, so the
# routing, the fill and the GDS's shapes other than the threshold-voltage
# layer stay as they are. The script stops on a name that is not found or
# on a twin whose outline or pins differ.
set block [ord::get_db_block]
foreach name $::env(CLOCK_LEAF_SLVT) {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "Clock leaf Vt: no instance $name"
  }
  set master [$inst getMaster]
  if { ![regexp {^(.*_ASAP7_75t)_(R|L)$} [$master getName] -> stem vt] } {
    error "Clock leaf Vt: $name is a [$master getName], not an RVT or LVT cell"
  }
  set twin [[ord::get_db] findMaster ${stem}_SL]
  if { $twin == "NULL" } {
    error "Clock leaf Vt: no cell ${stem}_SL"
  }
  set pins_of { { cell } {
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
  if { [apply $pins_of $master] != [apply $pins_of $twin] } {
    error "Clock leaf Vt: [$twin getName] differs from [$master getName] in outline or pins"
  }
  $inst swapMaster $twin
  puts "Clock leaf Vt: $name from [$master getName] to [$twin getName]"
}
