# Nets and tracks across the two cuts beside the sequencer
# Every west pin of the sequencer lies below its SRAM stack, so each net
# between the north-west bank's quadrant and the rest of the die passes the
# upright channel west of the sequencer somewhere below that bank, and
# likewise in the east. Each cut is the line along the top edge of the south
# bank of its column, across the channel between that bank and the
# sequencer. A net crosses it when it has a pin in the north quadrant of its
# side (above the line, outside the sequencer's columns) and a pin anywhere
# else but below the line in the west edge channel: the south bank stands on
# the die's south edge, so only that channel joins such a pin to the
# quadrant without passing the cut. Its tracks are the channel's tracks on
# the upright layers M3, M5 and M7, less those under supply straps that
# cross the line, each layer derated by its global-routing adjustment in the
# flow's global routing script. The west edge channel's own tracks are left
# out.
#
# The top's cells and ports stand nowhere before placement, so the nets are
# counted on a database from global placement on; one with an unplaced pin
# fails the run.
#
# CUT_ODB names the database (global placement's by default), CUT_LIMIT the
# highest share of tracks that passes, in percent (100 by default). With
# CUT_LIST set, each crossing net is printed.

set database [expr { [info exists ::env(CUT_ODB)] ? $::env(CUT_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb" }]
set limit [expr { [info exists ::env(CUT_LIMIT)] ? $::env(CUT_LIMIT) : 100.0 }]
puts "channel_cuts: reading $database"
read_db $database
set block [ord::get_db_block]
set failures 0

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

# Find the partitions
set banks [list]
set sequencer ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    mme_bank { lappend banks $inst }
    mme_seq { set sequencer $inst }
  }
}
if { [llength $banks] != 4 || $sequencer == "" } {
  puts "channel_cuts: FAIL expected 4 banks and 1 sequencer, found [llength $banks] and [expr { $sequencer == "" ? 0 : 1 }]"
  exit 1
}
foreach inst [concat $banks $sequencer] {
  if { ![$inst isPlaced] } {
    puts "channel_cuts: FAIL [$inst getName] is not placed"
    exit 1
  }
}
set seq_box [$sequencer getBBox]

# Read the global-routing adjustments of the upright layers
set adjustments [dict create]
set script [file join $::env(FLOW_SCRIPTS) fastroute.tcl]
set stream [open $script]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*set_global_routing_layer_adjustment\s+(M\d)\s+([0-9.]+)} $line -> layer value] } {
    dict set adjustments $layer $value
  }
}
close $stream
foreach layer {M3 M5 M7} {
  if { ![dict exists $adjustments $layer] } {
    puts "channel_cuts: FAIL $script sets no adjustment for $layer"
    exit 1
  }
}

# Pin points of a net
# Returns "" when a pin of the net is not placed yet.
proc pin_points { net } {
  set points [list]
  foreach bterm [$net getBTerms] {
    if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
      return ""
    }
    set box [$bterm getBBox]
    lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set type [[$iterm getMTerm] getSigType]
    if { $type == "POWER" || $type == "GROUND" } {
      continue
    }
    if { ![$inst isPlaced] } {
      return ""
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [$inst getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    lappend points [list $x $y]
  }
  return $points
}

# Every signal pin must stand somewhere
set unplaced 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" && [pin_points $net] == "" } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  puts "channel_cuts: FAIL $unplaced nets have pins that are not placed yet; read a database from global placement on"
  exit 1
}

# Count the nets and tracks of one cut
proc cut { side bank channel_left channel_right } {
  global block seq_box adjustments limit failures
  set line [[$bank getBBox] yMax]
  # A point lies in the north quadrant of this side
  set in_quadrant [expr { $side == "west" ? {$x < [$seq_box xMin] && $y > $line} : {$x > [$seq_box xMax] && $y > $line} }]
  # A pin below the line in an edge channel outside the bank joins the
  # quadrant along that channel, so it forces no crossing here
  set bank_box [$bank getBBox]
  set in_edge_channel [expr { $side == "west" ? {$x < [$bank_box xMin] && $y <= $line} : {$x > [$bank_box xMax] && $y <= $line} }]
  set nets 0
  set partition_nets 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      continue
    }
    set inside 0
    set outside 0
    foreach point [pin_points $net] {
      lassign $point x y
      if [expr $in_quadrant] { incr inside } elseif { ![expr $in_edge_channel] } { incr outside }
    }
    if { $inside > 0 && $outside > 0 } {
      incr nets
      if { [info exists ::env(CUT_LIST)] } {
        puts "channel_cuts: $side [$net getName] $inside in, $outside out"
      }
      set only_blocks 1
      foreach iterm [$net getITerms] {
        if { ![[[$iterm getInst] getMaster] isBlock] } {
          set only_blocks 0
        }
      }
      incr partition_nets $only_blocks
    }
  }
  # Tracks of the upright layers inside the channel, less those under straps
  set tracks 0.0
  set by_layer [list]
  foreach layer_name {M3 M5 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if { $grid == "NULL" } {
      puts "channel_cuts: FAIL no track grid on $layer_name"
      exit 1
    }
    set free 0
    foreach x [$grid getGridX] {
      if { $x > $channel_left && $x < $channel_right } {
        incr free
      }
    }
    # Straps on this layer that cross the line within the channel
    set strap_tracks 0
    foreach net [$block getNets] {
      if { ![$net isSpecial] } {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box isVia] || [$box getTechLayer] != $layer } {
            continue
          }
          if { [$box yMin] > $line || [$box yMax] < $line || [$box xMax] <= $channel_left || [$box xMin] >= $channel_right } {
            continue
          }
          foreach x [$grid getGridX] {
            if { $x > $channel_left && $x < $channel_right && $x >= [$box xMin] - [$layer getSpacing] - [$layer getWidth] / 2 && $x <= [$box xMax] + [$layer getSpacing] + [$layer getWidth] / 2 } {
              incr strap_tracks
            }
          }
        }
      }
    }
    set usable [expr { ($free - $strap_tracks) * (1.0 - [dict get $adjustments $layer_name]) }]
    set tracks [expr { $tracks + $usable }]
    lappend by_layer [format "%s %d - %d under straps, x %.2f = %.0f" $layer_name $free $strap_tracks [expr { 1.0 - [dict get $adjustments $layer_name] }] $usable]
  }
  set share [expr { $tracks > 0 ? 100.0 * $nets / $tracks : 1e9 }]
  set verdict [expr { $share <= $limit ? "PASS" : "FAIL" }]
  puts [format "channel_cuts: %-4s %s cut at y = %.3f um across the %.3f um channel (x %.3f to %.3f): %d nets (%d between partitions only), %.0f tracks, %.1f%% (limit %.0f%%)" \
    $verdict $side [microns $line] [microns [expr { $channel_right - $channel_left }]] [microns $channel_left] [microns $channel_right] $nets $partition_nets $tracks $share $limit]
  puts "channel_cuts:      tracks: [join $by_layer {; }]"
  if { $verdict == "FAIL" } {
    incr failures
  }
}

# Banks by position: the south bank of each column bounds its cut
set south_west ""
set south_east ""
foreach bank $banks {
  set box [$bank getBBox]
  if { [$box xMax] <= [$seq_box xMin] } {
    if { $south_west == "" || [$box yMin] < [[$south_west getBBox] yMin] } { set south_west $bank }
  } elseif { [$box xMin] >= [$seq_box xMax] } {
    if { $south_east == "" || [$box yMin] < [[$south_east getBBox] yMin] } { set south_east $bank }
  }
}
if { $south_west == "" || $south_east == "" } {
  puts "channel_cuts: FAIL the banks do not stand west and east of the sequencer"
  exit 1
}
cut west $south_west [[$south_west getBBox] xMax] [$seq_box xMin]
cut east $south_east [$seq_box xMax] [[$south_east getBBox] xMin]
if { $failures > 0 } {
  puts "channel_cuts: FAIL"
  exit 1
}
puts "channel_cuts: PASS"
