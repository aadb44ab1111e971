# Floorplan and scan target check

set level $::env(DESIGN_NAME)
# A revision's run names its pending rows by CHECK_NAME (mme_seq_eco, say),
# and is judged as its level
set name [expr { [info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : $level }]
set database [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb" }]
puts "check_floorplan: $name ($level) on $database"
read_db $database
set block [ord::get_db_block]
set failures 0

# Read the open items of this script from the pending list
# A miss listed there as check_floorplan/LEVEL/CHECK is reported as open and
# lets the run pass; a listed check that passes fails, so that its row goes.
set pending [dict create]
set pending_file [file join [file dirname [info script]] .. signoff pending]
if { [file exists $pending_file] } {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    if { [regexp "^check_floorplan/$name/(\\S+)\\s+(.*)$" $line -> item reason] } {
      dict set pending $item $reason
    }
  }
  close $stream
}

proc report { name passed text } {
  global failures pending
  set listed [dict exists $pending $name]
  set verdict [expr { $passed ? ($listed ? "STALE" : "PASS") : ($listed ? "OPEN" : "FAIL") }]
  puts [format "check_floorplan: %-12s %-5s %s" $name $verdict $text]
  if { $verdict == "OPEN" } {
    puts "check_floorplan:                    pending: [dict get $pending $name]"
  }
  if { $verdict == "FAIL" || $verdict == "STALE" } {
    incr failures
  }
}

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

proc area { box } {
  return [expr { [microns [expr { [$box xMax] - [$box xMin] }]] * [microns [expr { [$box yMax] - [$box yMin] }]] }]
}

proc overlaps { box xmin ymin xmax ymax } {
  return [expr { [$box xMin] < $xmax && [$box xMax] > $xmin && [$box yMin] < $ymax && [$box yMax] > $ymin }]
}

# Find macros and standard cells
# Filler and decap cells of a finished layout hold no logic and are left out.
set macros [list]
set cells [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master getType] != "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]] } {
    lappend cells $inst
  }
}
puts "check_floorplan: [llength $macros] macros, [llength $cells] standard cells"

# Check utilization of the partitions
# Cells, taps and macros count over the core, as sign-off counts them.
set core [$block getCoreArea]
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr { $cell_area + [area [$inst getBBox]] }]
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr { $macro_area + [area [$inst getBBox]] }]
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / [area $core] }]
set figures [format "%.1f%% (cells %.0f + macros %.0f over core %.0f um2)" $utilization $cell_area $macro_area [area $core]]
# Before the clock tree, allow for the 2.5 points that the tree and hold
# repair add, as the specification's Size table shows.
set has_tree 0
foreach inst $cells {
  if { [string match "clkbuf*" [$inst getName]] } {
    set has_tree 1
    break
  }
}
set low [expr { $has_tree ? 55.0 : 52.5 }]
if { $level == "mme_top" } {
  puts "check_floorplan: utilization  $figures, no target at the top"
} else {
  report utilization [expr { $utilization >= $low && $utilization <= 57.0 }] "$figures, target 56, $low to 57 [expr { $has_tree ? {with} : {before} }] the clock tree"
}

# Check the top's outline and channels
# The plan's section on the top's floorplan derives them: a die of 375.84 x
# 187.92 um (c = 6.48 um, 70,628 um2), 4.32 um at the west edge, 11.232 um
# west of the sequencer and 10.8 um east of it, and 6.48 um between the
# north and south banks and south of the sequencer. Each channel may lie up to one
# step of place_macro's 48 nm grid off its width.
if { $level == "mme_top" } {
  set die [$block getDieArea]
  set die_width [microns [expr { [$die xMax] - [$die xMin] }]]
  set die_height [microns [expr { [$die yMax] - [$die yMin] }]]
  set die_area [expr { $die_width * $die_height }]
  report outline [expr { abs($die_width - 375.84) < 1e-3 && abs($die_height - 187.92) < 1e-3 && $die_area <= 70628.0 + 1.0 }] \
    [format "die %.3f x %.3f um, %.0f um2; 375.84 x 187.92 um, 70,628 um2 wanted" $die_width $die_height $die_area]
  set partition_boxes [dict create]
  foreach inst $macros {
    set box [$inst getBBox]
    dict set partition_boxes [$inst getName] [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  set names {u_bank0 u_bank1 u_bank2 u_bank3 u_seq}
  set missing [list]
  foreach partition $names {
    if { ![dict exists $partition_boxes $partition] } {
      lappend missing $partition
    }
  }
  if { [llength $missing] > 0 } {
    report channels 0 "partitions not found: $missing"
  } else {
    foreach partition $names {
      lassign [dict get $partition_boxes $partition] x0($partition) y0($partition) x1($partition) y1($partition)
    }
    set widths [list \
      "west edge" [expr { $x0(u_bank0) - [microns [$die xMin]] }] 4.32 \
      "west edge, south" [expr { $x0(u_bank2) - [microns [$die xMin]] }] 4.32 \
      "west of u_seq" [expr { $x0(u_seq) - $x1(u_bank0) }] 11.232 \
      "west of u_seq, south" [expr { $x0(u_seq) - $x1(u_bank2) }] 11.232 \
      "east of u_seq" [expr { $x0(u_bank1) - $x1(u_seq) }] 10.8 \
      "east of u_seq, south" [expr { $x0(u_bank3) - $x1(u_seq) }] 10.8 \
      "east edge" [expr { [microns [$die xMax]] - $x1(u_bank1) }] 0.0 \
      "between west banks" [expr { $y0(u_bank0) - $y1(u_bank2) }] 6.48 \
      "between east banks" [expr { $y0(u_bank1) - $y1(u_bank3) }] 6.48 \
      "south of u_seq" [expr { $y0(u_seq) - [microns [$die yMin]] }] 6.48 \
      "north of u_seq" [expr { [microns [$die yMax]] - $y1(u_seq) }] 0.0]
    set off [list]
    set measured [list]
    foreach {channel width wanted} $widths {
      lappend measured [format "%s %.3f" $channel $width]
      if { abs($width - $wanted) > 0.048 + 1e-6 } {
        lappend off [format "%s %.3f um, %.3f wanted" $channel $width $wanted]
      }
    }
    report channels [expr { [llength $off] == 0 }] "[expr { [llength $widths] / 3 }] channels, [llength $off] off their width [lrange $off 0 3]"
    puts "check_floorplan:                    [join $measured {, }]"
  }
}

# Check the keep-out around each macro
# No row and no standard cell may lie within the flow's halo of a macro.
set halo_x [expr { [info exists ::env(MACRO_ROWS_HALO_X)] ? $::env(MACRO_ROWS_HALO_X) : 0 }]
set halo_y [expr { [info exists ::env(MACRO_ROWS_HALO_Y)] ? $::env(MACRO_ROWS_HALO_Y) : 0 }]
if { [llength $macros] > 0 } {
  report halo [expr { $halo_x > 0 && $halo_y > 0 }] "flow halo $halo_x x $halo_y um"
  set intruders [list]
  foreach macro $macros {
    set box [$macro getBBox]
    set xmin [expr { [$box xMin] - [ord::microns_to_dbu $halo_x] }]
    set ymin [expr { [$box yMin] - [ord::microns_to_dbu $halo_y] }]
    set xmax [expr { [$box xMax] + [ord::microns_to_dbu $halo_x] }]
    set ymax [expr { [$box yMax] + [ord::microns_to_dbu $halo_y] }]
    foreach row [$block getRows] {
      if { [overlaps [$row getBBox] $xmin $ymin $xmax $ymax] } {
        lappend intruders "row [$row getName] at [$macro getName]"
      }
    }
    foreach inst $cells {
      if { [$inst isPlaced] && [overlaps [$inst getBBox] $xmin $ymin $xmax $ymax] } {
        lappend intruders "[$inst getName] at [$macro getName]"
      }
    }
  }
  report keep-out [expr { [llength $intruders] == 0 }] "[llength $intruders] rows or cells inside a halo [lrange $intruders 0 4]"
}

# Check pin sides
# Each pattern names the edge its ports must sit on.
switch $level {
  mme_bank {
    set sides {* east}
  }
  mme_seq {
    set sides {op_* south rd_* south trc_* south bc_w* west ret_w* west bc_e* east ret_e* east}
  }
  mme_top {
    set sides {s_axi_* west clk west rst_n west axi_rst_n west axi_phase west op_* south rd_* south trc_* south scan_* south test_mode south}
  }
}
set die [$block getDieArea]
set tolerance [ord::microns_to_dbu 0.5]
set misplaced [list]
set checked 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" && [$bterm getSigType] != "CLOCK" } {
    continue
  }
  set port [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if { [string match $pattern $port] } {
      set wanted $side
      break
    }
  }
  if { $wanted == "" } {
    continue
  }
  set box [$bterm getBBox]
  set edges [list]
  if { [$box xMin] <= [$die xMin] + $tolerance } { lappend edges west }
  if { [$box xMax] >= [$die xMax] - $tolerance } { lappend edges east }
  if { [$box yMin] <= [$die yMin] + $tolerance } { lappend edges south }
  if { [$box yMax] >= [$die yMax] - $tolerance } { lappend edges north }
  incr checked
  if { $wanted ni $edges } {
    lappend misplaced "$port ([join $edges /], not $wanted)"
  }
}
report pin-sides [expr { $checked > 0 && [llength $misplaced] == 0 }] "$checked ports checked, [llength $misplaced] on the wrong edge [lrange $misplaced 0 4]"

# Find the edge that a macro's signal pins face
proc pin_side { inst } {
  set total 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      set total [expr { $total + $x }]
      incr count
    }
  }
  set box [$inst getBBox]
  set center [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  return [expr { $total / max($count, 1) < $center ? "west" : "east" }]
}

# Check macro orientation
# Bank SRAMs stand in facing pairs. Sequencer SRAMs face into the core. Top
# banks face the sequencer.
set wrong [list]
foreach inst $macros {
  set side [pin_side $inst]
  set box [$inst getBBox]
  set label "[$inst getName] [$inst getOrient]"
  switch $level {
    mme_bank {
      set partner ""
      set gap 1e18
      foreach other $macros {
        set other_box [$other getBBox]
        if { $other == $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin] } {
          continue
        }
        set distance [expr { $side == "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax] }]
        if { $distance >= 0 && $distance < $gap } {
          set partner $other
          set gap $distance
        }
      }
      if { $partner == "" || [pin_side $partner] == $side } {
        lappend wrong "$label faces $side without a partner facing back"
      }
    }
    mme_seq {
      set west_room [expr { [$box xMin] - [$core xMin] }]
      set east_room [expr { [$core xMax] - [$box xMax] }]
      set inward [expr { $west_room < $east_room ? "east" : "west" }]
      if { $side != $inward } {
        lappend wrong "$label faces $side, the core lies $inward"
      }
    }
    mme_top {
      if { [[$inst getMaster] getName] != "mme_bank" } {
        continue
      }
      set sequencer [$block findInst u_seq]
      set sequencer_x [expr { ([[$sequencer getBBox] xMin] + [[$sequencer getBBox] xMax]) / 2.0 }]
      set toward [expr { $sequencer_x > [$box xMax] ? "east" : "west" }]
      if { $side != $toward } {
        lappend wrong "$label faces $side, u_seq lies $toward"
      }
    }
  }
}
report orientation [expr { [llength $macros] > 0 && [llength $wrong] == 0 }] "[llength $macros] macros, [llength $wrong] facing wrong [lrange $wrong 0 3]"

# Follow a scan path from a net to its next step
# A step is a scan flop, a lockup latch, a block's chain or an output port;
# buffers and inverters on the way are passed through, up to 64 in a row,
# since hold repair at the top strings more than 8 delay cells on a scan hop
# between banks.
proc next_step { net depth } {
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      return [list port $bterm]
    }
  }
  set through [list]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDF* $master] && $pin == "SI" } {
      return [list flop $inst]
    }
    if { [string match DLL* $master] && $pin == "D" } {
      return [list latch $inst]
    }
    if { [[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index] } {
      return [list block $inst $index]
    }
    if { [regexp {^(BUF|INV|HB)} $master] } {
      lappend through $inst
    }
  }
  if { $depth < 64 } {
    foreach inst $through {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          set step [next_step [$iterm getNet] [expr { $depth + 1 }]]
          if { $step != "" } {
            return $step
          }
        }
      }
    }
  }
  return ""
}

proc output_of { inst pin } {
  set iterm [$inst findITerm $pin]
  return [expr { $iterm == "NULL" ? "NULL" : [$iterm getNet] }]
}

# Check scan chains
# Each chain runs from scan_in[i] to scan_out[i]. A run of this level's own
# flops is one of its chains; a block's chain counts at its own level.
set expected_own [expr { $level == "mme_top" ? 2 : 4 }]
set own_segments 0
set block_segments 0
set chained 0
set broken [list]
set chains 0
for { set index 0 } { [$block findBTerm "scan_in\[$index\]"] != "NULL" } { incr index } {
  incr chains
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set in_own 0
  set end ""
  set steps 0
  while { $net != "NULL" && $steps < 1000000 } {
    set step [next_step $net 0]
    if { $step == "" } {
      break
    }
    incr steps
    switch [lindex $step 0] {
      port {
        set end [[lindex $step 1] getName]
        break
      }
      flop {
        incr chained
        if { !$in_own } {
          incr own_segments
          set in_own 1
        }
        set net [output_of [lindex $step 1] QN]
      }
      latch {
        set net [output_of [lindex $step 1] Q]
      }
      block {
        incr block_segments
        set in_own 0
        set net [output_of [lindex $step 1] "scan_out\[[lindex $step 2]\]"]
      }
    }
  }
  if { $end != "scan_out\[$index\]" } {
    lappend broken "scan_in\[$index\] ends at [expr { $end == "" ? "nothing" : $end }]"
  }
}
set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    incr scan_flops
  } elseif { [string match DFF* $master] } {
    incr plain_flops
  }
}
report chain-ends [expr { $chains > 0 && [llength $broken] == 0 }] "$chains chains from scan_in to scan_out [lrange $broken 0 3]"
report own-chains [expr { $own_segments == $expected_own }] "$own_segments of this level, $expected_own wanted; $block_segments from blocks"
report scan-flops [expr { $chained == $scan_flops && $plain_flops == 0 }] "$chained of $scan_flops scan flops on chains, $plain_flops flops without scan"

# Check routing layers
set top_layer [expr { $level == "mme_top" ? "M7" : "M6" }]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set flow_layer [expr { [info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "unset" }]
report flow-layer [expr { $flow_layer == $top_layer }] "MAX_ROUTING_LAYER $flow_layer, $top_layer wanted"
set high [list]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
report pin-layers [expr { [llength $high] == 0 }] "[llength $high] signal pins above $top_layer [lrange $high 0 3]"

# Check that every supply pin is on a supply net
set loose [list]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report supplies [expr { [llength $loose] == 0 }] "[llength $loose] supply pins off their nets [lrange $loose 0 3]"

# Finish
if { $failures > 0 } {
  puts "check_floorplan: $name FAIL, $failures checks missed"
  exit 1
}
puts "check_floorplan: $name PASS"
