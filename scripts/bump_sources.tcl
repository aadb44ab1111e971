# Bump pad sources of the top

set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr { [info exists ::env(BUMP_ODB)] ? $::env(BUMP_ODB) : "$root/build/flow/mme_top/results/asap7/mme_top/base/2_floorplan.odb" }]
set output [expr { [info exists ::env(BUMP_TOML)] ? $::env(BUMP_TOML) : "$root/build/ir/bump_sources.toml" }]
puts "bump_sources: reading $database"
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]

# Find the supply nets
set rails [list]
foreach type {POWER GROUND} {
  set nets [list]
  foreach net [$block getNets] {
    if { [$net getSigType] == $type } {
      lappend nets [$net getName]
    }
  }
  if { [llength $nets] != 1 } {
    puts "bump_sources: FAIL found [llength $nets] nets of type $type, expected one"
    exit 1
  }
  lappend rails [lindex $nets 0]
}

# Collect the M9 straps of each rail
foreach rail $rails {
  set straps($rail) [list]
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M9" } {
        lappend straps($rail) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  puts "bump_sources: $rail has [llength $straps($rail)] M9 straps"
}

# Return the straps of a rail that cross a pad from edge to edge
# A strap counts only when its full width lies inside the pad.
proc straps_across { rail xmin ymin xmax ymax } {
  global straps
  set found [list]
  foreach strap $straps($rail) {
    lassign $strap left bottom right top
    set upright [expr { $left >= $xmin && $right <= $xmax && $bottom <= $ymin && $top >= $ymax }]
    set across [expr { $bottom >= $ymin && $top <= $ymax && $left <= $xmin && $right >= $xmax }]
    if { $upright || $across } {
      lappend found $strap
    }
  }
  return $found
}

# Pad array
# Each rail has its pads 50 um apart, and the two arrays are offset by half a
# pitch in x and y, so the pads lie on a 25 um grid with the rails alternating.
set pad [ord::microns_to_dbu 16.0]
set step [ord::microns_to_dbu 25.0]
set width [expr { [$die xMax] - [$die xMin] }]
set height [expr { [$die yMax] - [$die yMin] }]
set columns [expr { ($width - $pad) / $step + 1 }]
set rows [expr { ($height - $pad) / $step + 1 }]
if { $columns < 2 || $rows < 2 } {
  puts "bump_sources: FAIL the die holds no two by two array of pads"
  exit 1
}

# Centre the rows on the die
set row_start [expr { [$die yMin] + ($height - ($rows - 1) * $step) / 2 }]

# Slide the columns over one grid step to sit on both rails' straps
# Each offset is ranked by a full cover first and by the pads covered next.
set shift_step [ord::microns_to_dbu 0.05]
set ranks [list]
for { set shift 0 } { $shift < $step } { incr shift $shift_step } {
  set column_start [expr { [$die xMin] + $pad / 2 + $shift }]
  set fitting [expr { ([$die xMax] - $pad / 2 - $column_start) / $step + 1 }]
  set covered 0
  for { set column 0 } { $column < $fitting } { incr column } {
    for { set row 0 } { $row < $rows } { incr row } {
      set rail [lindex $rails [expr { ($column + $row) % 2 }]]
      set x [expr { $column_start + $column * $step }]
      set y [expr { $row_start + $row * $step }]
      if { [llength [straps_across $rail [expr { $x - $pad / 2 }] [expr { $y - $pad / 2 }] [expr { $x + $pad / 2 }] [expr { $y + $pad / 2 }]]] > 0 } {
        incr covered
      }
    }
  }
  lappend ranks [list $shift [expr { ($covered == $fitting * $rows) * 1000000 + $covered }] $fitting]
}

# Take the middle of each run of best offsets, and the run nearest the centre
# The middle leaves the straps clear of the pad edges where the run allows.
set top_rank [lindex [lsort -integer -index 1 $ranks] end 1]
set best ""
set run [list]

# Close the last run with an entry of no rank
foreach rank [concat $ranks [list {-1 -1 0}]] {
  if { [lindex $rank 1] == $top_rank } {
    lappend run $rank
    continue
  }
  if { [llength $run] > 0 } {
    lassign [lindex $run [expr { [llength $run] / 2 }]] shift - fitting
    set column_start [expr { [$die xMin] + $pad / 2 + $shift }]
    set off_centre [expr { abs(2 * $column_start + ($fitting - 1) * $step - [$die xMin] - [$die xMax]) }]
    if { $best == "" || $off_centre < [lindex $best 2] } {
      set best [list $column_start $fitting $off_centre]
    }
    set run [list]
  }
}
lassign $best column_start columns
puts [format "bump_sources: %d columns from x = %.3f um, %d rows from y = %.3f um" \
  $columns [ord::dbu_to_microns $column_start] $rows [ord::dbu_to_microns $row_start]]

# Place source points along each strap under a pad, 2 um apart
set spacing [ord::microns_to_dbu 2.0]
set failures 0
foreach rail $rails {
  set lines($rail) [list]
  set pads($rail) 0
  set points($rail) 0
}
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set rail [lindex $rails [expr { ($column + $row) % 2 }]]
    set x [expr { $column_start + $column * $step }]
    set y [expr { $row_start + $row * $step }]
    set xmin [expr { $x - $pad / 2 }]
    set ymin [expr { $y - $pad / 2 }]
    set found [straps_across $rail $xmin $ymin [expr { $x + $pad / 2 }] [expr { $y + $pad / 2 }]]
    incr pads($rail)
    if { [llength $found] == 0 } {
      puts [format "bump_sources: FAIL %s pad at (%.3f, %.3f) um has no M9 strap of its rail under it" \
        $rail [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr failures
      continue
    }
    set line [list]
    foreach strap $found {
      lassign $strap left bottom right top
      for { set i 0 } { $i < $pad / $spacing } { incr i } {
        set along [expr { $spacing / 2 + $i * $spacing }]
        if { $right - $left < $top - $bottom } {
          set point_x [expr { ($left + $right) / 2 }]
          set point_y [expr { $ymin + $along }]
        } else {
          set point_x [expr { $xmin + $along }]
          set point_y [expr { ($bottom + $top) / 2 }]
        }
        lappend line [format {["M9", %s, %s]} [ord::dbu_to_microns $point_x] [ord::dbu_to_microns $point_y]]
        incr points($rail)
      }
    }
    lappend lines($rail) "  [join $line {, }],"
  }
}

# Report each rail
foreach rail $rails {
  puts "bump_sources: $rail $pads($rail) pads, $points($rail) source points"
}
if { $failures > 0 } {
  puts "bump_sources: FAIL $failures pads have no strap of their rail, $output not written"
  exit 1
}

# Write the TOML block
file mkdir [file dirname $output]
set stream [open $output w]
puts $stream "# Generated by scripts/bump_sources.tcl from the top's floorplan database; do not edit by hand"
foreach rail $rails {
  puts $stream "sources.$rail = \["
  puts $stream [join $lines($rail) "\n"]
  puts $stream "\]"
}
close $stream
puts "bump_sources: PASS wrote $output"
