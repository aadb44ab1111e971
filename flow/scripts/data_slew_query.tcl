# Signal pins over a slew bar at the slow corner
# Runs in sessions of its own on the routed database, so that extraction
# leaves the flow's database untouched. In the slow session every signal pin
# off the clock tree whose slew passes DATA_SLEW_BAR (ps) has its driver
# swapped for the driver's SLVT twin, which has the same outline and pins,
# and the pins are timed again, for up to three passes. DATA_SLEW_LIST
# receives one line per swap: the driver, the pin and its slew before. The
# fast session reads the swapped database that the slow one wrote and stops
# if hold fails.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/ungated_liberty.tcl
source $::env(FLOW_SCRIPTS)/slvt_twin.tcl
set session $::env(DATA_SLEW_SESSION)
set bar $::env(DATA_SLEW_BAR)

# Read one corner
set ::env(CORNERS) $session
ungate_liberty_lists $::env(RESULTS_DIR)/data_slew_liberty
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr { $session == "slow" ? $::env(DATA_SLEW_ODB) : "$::env(DATA_SLEW_LIST).odb" }]
set ::clock_tree_built 1
read_sdc $::env(DATA_SLEW_SDC)
source $::env(FLOW_SCRIPTS)/timing.tcl

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DATA_SLEW_LIST).$session.spef
read_spef $::env(DATA_SLEW_LIST).$session.spef
set_propagated_clock [all_clocks]

# Check hold at the fast corner
if { $session == "fast" } {
  set hold [sta::worst_slack_cmd min]
  puts "Data slew: hold WNS [sta::format_time $hold 1] ps at the fast corner after the swaps"
  if { $hold < 0 } {
    error "Data slew: the swaps leave hold at [sta::format_time $hold 1] ps at the fast corner"
  }
  exit
}

# Signal pins over the bar, with their driving cells
# Pins of clock nets are the clock slew query's, and the tree stays as the
# tree builder left it. Registers, latches and clock gates keep their cells.
proc pins_over { bar } {
  set over [list]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew <= $bar } {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] == 0 } {
      puts "Data slew: [get_full_name $pin] at [format %.1f $slew] ps is driven by a port, left as it is"
      continue
    }
    if { [llength $driver] != 1 } {
      error "Data slew: [get_full_name $pin] is not driven by one cell pin"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
        set on_clock 1
      }
    }
    if { !$on_clock } {
      lappend over [list [get_full_name $pin] $slew $inst]
    }
  }
  return $over
}

set channel [open $::env(DATA_SLEW_LIST) w]
set swaps 0
set swapped [dict create]
set over [pins_over $bar]
puts [format "Data slew: %d signal pins over %s ps at the slow corner" [llength $over] $bar]
for { set pass 1 } { $pass <= 3 && [llength $over] > 0 } { incr pass } {
  set pass_swaps 0
  foreach item $over {
    lassign $item pin slew inst
    if { [dict exists $swapped [$inst getName]] } {
      continue
    }
    dict set swapped [$inst getName] 1
    set master [[$inst getMaster] getName]
    if { ![regexp {_ASAP7_75t_(R|L)$} $master] || [regexp {^(SDF|DFF|DLL|ICG)} $master] } {
      puts "Data slew: $pin at [format %.1f $slew] ps is driven by [$inst getName], a $master, left as it is"
      continue
    }
    set twin [slvt_twin $inst]
    $inst swapMaster $twin
    puts $channel [list [$inst getName] $pin [format %.1f $slew]]
    puts "Data slew: $pin at [format %.1f $slew] ps, [$inst getName] from $master to [$twin getName]"
    incr swaps
    incr pass_swaps
  }
  if { $pass_swaps == 0 } {
    break
  }
  set over [pins_over $bar]
  puts [format "Data slew: %d signal pins over %s ps after pass %d" [llength $over] $bar $pass]
}
close $channel
set worst 0
foreach item $over {
  set worst [expr { max($worst, [lindex $item 1]) }]
}
puts [format "Data slew: %d cells swapped; %d signal pins stay over %s ps, worst %.1f ps" \
  $swaps [llength $over] $bar $worst]
write_db $::env(DATA_SLEW_LIST).odb
