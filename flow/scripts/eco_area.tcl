# Area recovery by setup slack, for a level whose utilization an ECO raised
# An ECO on a frozen outline adds cells and so raises the level's
# utilization. eco_recover_area brings it back to a given utilization by
# sizing cells down where setup slack at the loaded corner allows. The
# utilization counts cells, taps and macros over the core, as the project's
# floorplan check counts them. A cell is sized down to the smallest cell of
# its family at the same Vt that has the same pins and is not barred, and it
# keeps that size only while every path through it keeps min_slack of setup
# slack and no slew (against max_slew) or capacitance violation is added. Sequential cells,
# clock-tree cells, hold cells and cells without an output are left as they
# are. Sized cells keep their place; the round's later steps find their nets
# by the changed pin shapes and route them again.
#
# With a slew target (margin mode), recovery keeps the base flow's repair
# margin instead of spending it: buffers are left as they are, since every
# buffer in the level was put there by repair or by the tree; so is the
# driver of a net with more than max_fanout loads or a pin bounding box
# over max_net_um; and a size is kept only while every pin of the cell's
# output net stays at or under the target at the loaded corner, on the
# routed extraction. Run u5, without it, sized long-net buffers down and
# left 214 signal pins over 300 ps after routing.

proc eco_area_totals { block } {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] } {
      continue
    }
    set box [$inst getBBox]
    set area [expr { double([$box getDX]) * [$box getDY] }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } else {
      set cells [expr { $cells + $area }]
    }
  }
  set core [$block getCoreArea]
  return [list $cells $macros [expr { double([$core dx]) * [$core dy] }]]
}

# A cell's family and Vt from its name (BUFx4f_ASAP7_75t_R: BUF, R)
proc eco_area_family { name } {
  if { [regexp {^([A-Za-z0-9]+?)x[0-9]+(p[0-9]+)?f?_(.*_)([A-Z]+)$} $name -> family fraction kit vt] } {
    return "$family/$kit$vt"
  }
  return ""
}

proc eco_area_barred { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc eco_area_pins { master } {
  set pins [list]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni { POWER GROUND } } {
      lappend pins [$mterm getName]/[$mterm getIoType]
    }
  }
  return [lsort $pins]
}

# The worst slew at the loaded corner over the pins of a net, in ps
proc eco_area_net_slew { net_name } {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

# Loads and the pin bounding box's half perimeter (um) of a db net
proc eco_area_net_size { net dbu } {
  set loads 0
  set xs [list]
  set ys [list]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    incr loads
  }
  if { [llength $xs] < 2 } {
    return [list $loads 0.0]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr { ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu) }]
  return [list $loads $hpwl]
}

proc eco_recover_area { target_pct min_slack max_slew report_file
                        { slew_target "" } { max_fanout "" } { max_net_um "" } } {
  set margin_mode [expr { $slew_target ne "" }]
  set left_out [dict create buffer 0 fanout 0 length 0 slew 0]
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set um2 [expr { double($dbu) * $dbu }]
  lassign [eco_area_totals $block] cells macros core
  set before_pct [expr { 100.0 * ($cells + $macros) / $core }]
  set goal [expr { ($cells + $macros) - $target_pct / 100.0 * $core }]
  puts [format "ECO area: utilization %.2f%%, target %.2f%%, %.2f um2 to recover" \
    $before_pct $target_pct [expr { $goal / $um2 }]]
  if { $goal <= 0 } {
    return
  }

  # The allowed cells of each family and Vt, smallest first
  set sizes [dict create]
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set family [eco_area_family $name]
      if { $family == "" || [eco_area_barred $name] || [get_lib_cells -quiet */$name] == "" } {
        continue
      }
      set area [expr { double([$master getWidth]) * [$master getHeight] }]
      dict lappend sizes [list $family [eco_area_pins $master]] [list $master $area]
    }
  }
  foreach key [dict keys $sizes] {
    dict set sizes $key [lsort -real -index 1 [dict get $sizes $key]]
  }

  # Candidates: combinational cells off the clock tree, most area to gain
  # first
  set candidates [list]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isFiller] || [$master isBlock] || [$inst isDoNotTouch] || [string match HB* $name]
         || [$master findMTerm CLK] != "NULL" } {
      continue
    }
    set family [eco_area_family $name]
    set key [list $family [eco_area_pins $master]]
    if { $family == "" || ![dict exists $sizes $key] } {
      continue
    }
    set area [expr { double([$master getWidth]) * [$master getHeight] }]
    set smaller [list]
    foreach size [dict get $sizes $key] {
      if { [lindex $size 1] < $area } {
        lappend smaller $size
      }
    }
    if { [llength $smaller] == 0 } {
      continue
    }
    set output ""
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
        set on_clock 1
      }
      if { [$iterm isOutputSignal] } {
        set output [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    if { $on_clock || $output == "" } {
      continue
    }
    set pin [get_pins -quiet $output]
    if { $pin == "" } {
      continue
    }
    set output_net ""
    if { $margin_mode } {
      if { [string match BUF* $name] } {
        dict incr left_out buffer
        continue
      }
      set net [[$inst findITerm [lindex [split $output /] end]] getNet]
      lassign [eco_area_net_size $net $dbu] loads hpwl
      if { $max_fanout ne "" && $loads > $max_fanout } {
        dict incr left_out fanout
        continue
      }
      if { $max_net_um ne "" && $hpwl > $max_net_um } {
        dict incr left_out length
        continue
      }
      set output_net [$net getName]
      if { [eco_area_net_slew $output_net] > $slew_target } {
        dict incr left_out slew
        continue
      }
    }
    set slack [get_property $pin slack_max]
    if { $slack == "" || $slack == "INF" || $slack < 2 * $min_slack } {
      continue
    }
    lappend candidates [list [expr { $area - [lindex $smaller 0 1] }] $inst $area $smaller $output $output_net]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts "ECO area: [llength $candidates] cells with [expr { 2 * $min_slack }] ps of setup slack could size down"
  if { $margin_mode } {
    puts "ECO area: margin mode, output nets held to $slew_target ps; left out: [dict get $left_out buffer] buffers,\
      [dict get $left_out fanout] drivers of over $max_fanout loads, [dict get $left_out length] of nets over\
      $max_net_um um, [dict get $left_out slew] of nets already over the target"
  }

  # Size down, to the smallest size that keeps the limits, largest gain
  # first
  # The level's constraints set no slew limit, and the Liberty's is looser
  # than sign-off's (0.32 ns at SS), so max_slew is set on the design for
  # the trials. Without it, 44 pins behind sized cells came out over
  # sign-off's limit (run u1).
  set_max_transition $max_slew [current_design]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set recovered 0.0
  set sized [list]
  set undone 0
  foreach candidate $candidates {
    if { $recovered >= $goal } {
      break
    }
    lassign $candidate gain inst area smaller output output_net
    set old [[$inst getMaster] getName]
    set kept 0
    foreach size $smaller {
      lassign $size small small_area
      replace_cell [$inst getName] [$small getName]
      set slack [get_property [get_pins $output] slack_max]
      if { $slack >= $min_slack && [sta::max_slew_violation_count] <= $slews
           && [sta::max_capacitance_violation_count] <= $caps
           && (!$margin_mode || [eco_area_net_slew $output_net] <= $slew_target) } {
        set kept 1
        break
      }
    }
    if { !$kept } {
      replace_cell [$inst getName] $old
      incr undone
      continue
    }
    set recovered [expr { $recovered + $area - $small_area }]
    lappend sized [list [$inst getName] $old [$small getName] $slack]
  }
  # Time the level again in full after the trials
  # After the trials' sizes and undos, the incremental timing read a worst
  # setup slack of -1,117 ps with no endpoint failing, where a full timing
  # found +10.7 ps (run u1).
  sta::delays_invalid
  lassign [eco_area_totals $block] cells macros core
  set after_pct [expr { 100.0 * ($cells + $macros) / $core }]
  puts [format "ECO area: %d cells sized down (%d undone), %.2f um2 recovered, utilization %.2f%% to %.2f%%" \
    [llength $sized] $undone [expr { $recovered / $um2 }] $before_pct $after_pct]
  set stream [open $report_file w]
  puts $stream [format "# Cells sized down for area: utilization %.2f%% to %.2f%%, target %.2f%%, minimum setup slack %s ps%s" \
    $before_pct $after_pct $target_pct $min_slack \
    [expr { $margin_mode ? ", output nets at most $slew_target ps, no buffer, at most $max_fanout loads and $max_net_um um" : "" }]]
  foreach line $sized {
    puts $stream [join $line " "]
  }
  close $stream
  if { [sta::worst_slack_cmd max] < 0 } {
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
  }
  if { $after_pct > $target_pct } {
    puts [format "ECO area: the target %.2f%% is not reached" $target_pct]
  }
  return [lmap line $sized { lindex $line 0 }]
}
