# Power grid of a revision against the base revision's
#
# Sign-off's [frozen] table compares a layer's wires, vias and fill all
# together, and the sequencer's grid shares its layers with signal wires
# that an ECO routes again. This check compares only the supply nets: each
# special wire and via of every supply net, its layer or via, box and shape
# kind, and the nets' ports. It passes only if both databases have supply
# nets and every shape of each is the same in both.
#
#   GRID_BASE=base.odb GRID_CHECK=eco.odb openroad -no_init -exit scripts/grid_frozen.tcl

foreach name { GRID_BASE GRID_CHECK } {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    puts "grid_frozen: FAIL ($name names no readable database)"
    exit 1
  }
}

# Every shape of a database's supply nets, by net
proc supply_shapes { path } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set shapes [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
      continue
    }
    set list [list]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set via [$sbox getTechVia]
          if { $via == "NULL" } {
            set via [$sbox getBlockVia]
          }
          set what "via [$via getName]"
        } else {
          set what "wire [[$sbox getTechLayer] getName] [$sbox getWireShapeType]"
        }
        lappend list "$what [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend list "port [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    dict set shapes [$net getName] [lsort $list]
  }
  odb::dbDatabase_destroy $db
  return $shapes
}

set base [supply_shapes $::env(GRID_BASE)]
set check [supply_shapes $::env(GRID_CHECK)]
puts "grid_frozen: base $::env(GRID_BASE)"
puts "grid_frozen: checked $::env(GRID_CHECK)"

set failures 0
if { [dict size $base] == 0 } {
  puts "grid_frozen: the base database has no supply net"
  incr failures
}
foreach net [lsort -unique [concat [dict keys $base] [dict keys $check]]] {
  if { ![dict exists $base $net] || ![dict exists $check $net] } {
    puts "grid_frozen: supply net $net is in only one database"
    incr failures
    continue
  }
  set before [dict get $base $net]
  set after [dict get $check $net]
  if { [llength $before] == 0 } {
    puts "grid_frozen: supply net $net has no special wires in the base"
    incr failures
    continue
  }
  if { $before == $after } {
    puts "grid_frozen: $net [llength $before] shapes, all the same"
    continue
  }
  # Name the first shapes that differ each way
  set kept [dict create]
  foreach shape $after {
    dict incr kept $shape
  }
  set lost 0
  foreach shape $before {
    if { [dict exists $kept $shape] && [dict get $kept $shape] > 0 } {
      dict incr kept $shape -1
    } else {
      incr lost
      if { $lost <= 5 } {
        puts "grid_frozen: $net lost: $shape"
      }
    }
  }
  set added 0
  dict for { shape count } $kept {
    if { $count > 0 } {
      incr added $count
      if { $added <= 5 } {
        puts "grid_frozen: $net added: $shape"
      }
    }
  }
  puts "grid_frozen: $net [llength $before] shapes in the base, [llength $after] checked, $lost lost and $added added"
  incr failures
}
if { $failures > 0 } {
  puts "grid_frozen: FAIL ($failures supply nets differ)"
  exit 1
}
puts "grid_frozen: PASS"
