# Faster twins for named clock leaf buffers on the routed database
# CLOCK_LEAF_SLVT lists clock buffers that take the SLVT cell of the same
# function and size. The twin has the same outline and pin shapes, so the
# routing, the fill and the GDS's shapes other than the threshold-voltage
# layer stay as they are. The script stops on a name that is not found or
# on a twin whose outline or pins differ.
source $::env(FLOW_SCRIPTS)/slvt_twin.tcl
set block [ord::get_db_block]
foreach name $::env(CLOCK_LEAF_SLVT) {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "Clock leaf Vt: no instance $name"
  }
  set master [$inst getMaster]
  set twin [slvt_twin $inst]
  $inst swapMaster $twin
  puts "Clock leaf Vt: $name from [$master getName] to [$twin getName]"
}
