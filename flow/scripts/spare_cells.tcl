# Spare cells for a later functional change
set block [ord::get_db_block]
set db [ord::get_db]
set gates {
  NAND2x1_ASAP7_75t_R 4
  NOR2x1_ASAP7_75t_R 4
  INVx1_ASAP7_75t_R 4
  XNOR2x1_ASAP7_75t_R 2
  AO22x1_ASAP7_75t_R 2
}
set flops {SDFHx1_ASAP7_75t_R 3}

# Connect a cell's supply pins to the block's supply nets
proc connect_supplies { inst } {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type == "POWER" || $type == "GROUND" } {
      foreach net [[ord::get_db_block] getNets] {
        if { [$net isSpecial] && [$net getSigType] == $type } {
          $iterm connect $net
          break
        }
      }
    }
  }
}

foreach anchor $::env(SPARE_ANCHORS) {
  # Find the logic that the group serves
  set x 0.0
  set y 0.0
  set count 0
  set clock "NULL"
  set scan_enable "NULL"
  foreach inst [$block getInsts] {
    if { ![string match $anchor [$inst getName]] || [$inst isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
    incr count
    if { $clock == "NULL" && [string match SDF* [[$inst getMaster] getName]] } {
      set clock [[$inst findITerm CLK] getNet]
      set scan_enable [[$inst findITerm SE] getNet]
    }
  }
  if { $count == 0 || $clock == "NULL" } {
    error "Spare cells: no registers match $anchor"
  }
  set x [expr { int($x / $count) }]
  set y [expr { int($y / $count) }]
  set group [lindex [split $anchor /] 0]

  # Tie the spares' inputs low from a cell of their own
  # Supplies are connected here, because global_connect passes over cells
  # that are already dont_touch.
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "spare_${group}_tie"]
  set low [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm L] connect $low
  connect_supplies $tie
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set_dont_touch [get_cells [$tie getName]]

  # Add gates, kept as they are by repair
  set added 0
  foreach {master number} $gates {
    for { set index 0 } { $index < $number } { incr index } {
      set gate [odb::dbInst_create $block [$db findMaster $master] "spare_${group}_gate_$added"]
      foreach iterm [$gate getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $low
        }
      }
      connect_supplies $gate
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      set_dont_touch [get_cells [$gate getName]]
      incr added
    }
  }

  # Add scan flops on the group's clock
  # The flops stay free of dont_touch, which would stop the tree builder.
  foreach {master number} $flops {
    for { set index 0 } { $index < $number } { incr index } {
      set flop [odb::dbInst_create $block [$db findMaster $master] "spare_${group}_flop_$index"]
      [$flop findITerm D] connect $low
      [$flop findITerm CLK] connect $clock
      [$flop findITerm SE] connect $scan_enable
      $flop setLocation $x $y
      $flop setPlacementStatus PLACED
    }
  }
  puts "Spare cells: $added gates and $number flops near $anchor at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}
global_connect
