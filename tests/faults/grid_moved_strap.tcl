# Deliberate test damage: move one special wire of the first supply net by
# one grid step, in a copy of a database, for scripts/grid_frozen.tcl to find
#
#   FAULT_IN=in.odb FAULT_OUT=out.odb openroad -no_init -exit tests/faults/grid_moved_strap.tcl

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        set layer [$sbox getTechLayer]
        set step [$layer getWidth]
        odb::dbSBox_create $swire $layer [expr { [$sbox xMin] + $step }] [$sbox yMin] \
          [expr { [$sbox xMax] + $step }] [$sbox yMax] [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        puts "grid_moved_strap: moved a [$layer getName] wire of [$net getName] by $step"
        write_db $::env(FAULT_OUT)
        exit 0
      }
    }
  }
}
puts "grid_moved_strap: no special wire found"
exit 1
