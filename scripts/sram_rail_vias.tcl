# Vias from the M5 straps down to each SRAM supply rail
# Reads one level's database (SRAM_ODB) and lists, for each SRAM and
# supply, how many M4 rails it has, how many M4-to-M5 vias land on each, and
# at which x. A level without an SRAM, or an SRAM rail that no via reaches,
# fails.
read_db $::env(SRAM_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# The supplies' vias whose lower layer is M4
set vias [dict create VDD {} VSS {}]
foreach net { VDD VSS } {
  set supply [$block findNet $net]
  if { $supply == "NULL" } {
    puts "SRAM rails: no net $net"
    continue
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getBlockVia]
      if { $via == "NULL" } {
        set via [$box getTechVia]
      }
      if { [[$via getBottomLayer] getName] == "M4" } {
        dict lappend vias $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Each SRAM's M4 supply rails, placed, and the vias on each
set srams 0
set bare 0
foreach inst [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } [$block getInsts]] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" } {
    continue
  }
  incr srams
  set origin [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if { $orient ni { R0 MX MY R180 } } {
    error "SRAM rails: [$inst getName] has orientation $orient, which this script does not place"
  }
  foreach net { VDD VSS } {
    set counts [dict create]
    set places [list]
    set rails 0
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] != "M4" } {
          continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if { $orient in { MY R180 } } {
          lassign [list [expr { $width - $x1 }] [expr { $width - $x0 }]] x0 x1
        }
        if { $orient in { MX R180 } } {
          lassign [list [expr { $height - $y1 }] [expr { $height - $y0 }]] y0 y1
        }
        set x0 [expr { $x0 + [$origin xMin] }]
        set x1 [expr { $x1 + [$origin xMin] }]
        set y0 [expr { $y0 + [$origin yMin] }]
        set y1 [expr { $y1 + [$origin yMin] }]
        incr rails
        set on 0
        foreach via [dict get $vias $net] {
          lassign $via vx0 vy0 vx1 vy1
          if { $vx1 > $x0 && $vx0 < $x1 && $vy1 > $y0 && $vy0 < $y1 } {
            incr on
            lappend places [format %.3f [expr { ($vx0 + $vx1) / 2.0 / $dbu }]]
          }
        }
        dict incr counts $on
        if { $on == 0 } {
          incr bare
        }
        set rail_x [format "%.3f to %.3f" [expr { $x0 / $dbu }] [expr { $x1 / $dbu }]]
      }
    }
    set spread [join [lmap {count n} [dict get $counts] { expr { "$n rails with $count" } }] ", "]
    puts [format "SRAM rails: %-16s %-15s %-4s %s at x %.2f, %d M4 rails (x %s): %s vias; vias at x %s" \
      [$inst getName] [$master getName] $orient $net [expr { [$origin xMin] / $dbu }] $rails $rail_x $spread \
      [lsort -unique -real $places]]
  }
}
if { $srams == 0 } {
  error "SRAM rails: no SRAM in $::env(SRAM_ODB)"
}
if { $bare > 0 } {
  error "SRAM rails: $bare SRAM supply rails have no via to M5"
}
puts "SRAM rails: every supply rail of $srams SRAMs has a via to M5"
