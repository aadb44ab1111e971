# Ports kept clear of hardened blocks' edges
# A port on the die's edge right beside a block leaves its wire no room
# next to the block's metal: at the top, scan_in[5] sat 48 nm from bank
# u_bank2's east edge and kept one M4 spacing marker through every route.
# move_ports_clear moves each port pin that lies nearer than the clearance
# (in um) to a block's side along its die edge, to the nearest free track
# beyond the clearance, at least two tracks from the other pins of its
# layer. Supply ports stay. It returns the names of the ports that it
# moved.
proc move_ports_clear { clearance } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set gap [ord::microns_to_dbu $clearance]
  # The blocks' outlines
  set outlines [list]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # Every port pin on the die's edge, with the axis that it may move along
  set pins [list]
  foreach term [$block getBTerms] {
    if { [$term getSigType] in { POWER GROUND } } {
      continue
    }
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if { [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax] } {
          set axis x
        } elseif { [$box xMin] == [$die xMin] || [$box xMax] == [$die xMax] } {
          set axis y
        } else {
          continue
        }
        lappend pins [list $term $bpin $box $layer $axis]
      }
    }
  }
  set moved [list]
  foreach pin $pins {
    lassign $pin term bpin box layer axis
    set low [expr { $axis == "x" ? [$box xMin] : [$box yMin] }]
    set high [expr { $axis == "x" ? [$box xMax] : [$box yMax] }]
    # The sides of blocks that stand on the same edge, across the axis
    set too_near 0
    set sides [list]
    foreach outline $outlines {
      lassign $outline x0 y0 x1 y1
      if { $axis == "x" } {
        set touches [expr { ([$box yMin] == [$die yMin] && $y0 - [$die yMin] < $gap) || ([$box yMax] == [$die yMax] && [$die yMax] - $y1 < $gap) }]
        set side_low $x0
        set side_high $x1
      } else {
        set touches [expr { ([$box xMin] == [$die xMin] && $x0 - [$die xMin] < $gap) || ([$box xMax] == [$die xMax] && [$die xMax] - $x1 < $gap) }]
        set side_low $y0
        set side_high $y1
      }
      if { !$touches } {
        continue
      }
      lappend sides [list $side_low $side_high]
      if { $high > $side_low - $gap && $low < $side_high + $gap } {
        set too_near 1
      }
    }
    if { !$too_near } {
      continue
    }
    # The layer's tracks along the axis
    set grid [$block findTrackGrid $layer]
    if { $grid == "NULL" } {
      error "move_ports_clear: no tracks on [$layer getName] for [$term getName]"
    }
    if { $axis == "x" } {
      lassign [lrange [$grid getGridX] 0 1] first second
    } else {
      lassign [lrange [$grid getGridY] 0 1] first second
    }
    set pitch [expr { $second - $first }]
    set width [expr { $high - $low }]
    set centre [expr { ($low + $high) / 2 }]
    # Other pins of the layer on the same edge
    set others [list]
    foreach other $pins {
      lassign $other other_term other_bpin other_box other_layer other_axis
      if { $other_box == $box || $other_layer != $layer || $other_axis != $axis } {
        continue
      }
      lappend others [expr { $axis == "x" ? ([$other_box xMin] + [$other_box xMax]) / 2 : ([$other_box yMin] + [$other_box yMax]) / 2 }]
    }
    # Search outwards from the pin, one track at a time
    set found ""
    for { set step 1 } { $step < 2000 && $found == "" } { incr step } {
      foreach direction { 1 -1 } {
        set candidate [expr { $centre + $direction * $step * $pitch }]
        set candidate_low [expr { $candidate - $width / 2 }]
        set candidate_high [expr { $candidate + $width / 2 }]
        set free 1
        foreach side $sides {
          lassign $side side_low side_high
          if { $candidate_high > $side_low - $gap && $candidate_low < $side_high + $gap } {
            set free 0
          }
        }
        foreach other $others {
          if { abs($other - $candidate) < 2 * $pitch } {
            set free 0
          }
        }
        set die_low [expr { $axis == "x" ? [$die xMin] : [$die yMin] }]
        set die_high [expr { $axis == "x" ? [$die xMax] : [$die yMax] }]
        if { $candidate_low < $die_low || $candidate_high > $die_high } {
          set free 0
        }
        if { $free } {
          set found $candidate
          break
        }
      }
    }
    if { $found == "" } {
      error "move_ports_clear: no free track for [$term getName]"
    }
    set shift [expr { $found - $centre }]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set status [$bpin getPlacementStatus]
    odb::dbBox_destroy $box
    lassign $rect x0 y0 x1 y1
    if { $axis == "x" } {
      odb::dbBox_create $bpin $layer [expr { $x0 + $shift }] $y0 [expr { $x1 + $shift }] $y1
    } else {
      odb::dbBox_create $bpin $layer $x0 [expr { $y0 + $shift }] $x1 [expr { $y1 + $shift }]
    }
    $bpin setPlacementStatus $status
    puts [format "ECO: port %s moved %.3f um along the die's edge, clear of the blocks by %.3f um" \
      [$term getName] [ord::dbu_to_microns $shift] $clearance]
    lappend moved [$term getName]
  }
  return $moved
}
