# Clock pins over a slew bar at the typical corner
# Runs in a session of its own on the routed database, so that extraction
# leaves the flow's database untouched. CLOCK_SLEW_LIST receives one line per
# clock pin over CLOCK_SLEW_BAR (ps): the pin, its slew and its driver.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/ungated_liberty.tcl

# Read the typical corner only
set ::env(CORNERS) typical
ungate_liberty_lists $::env(RESULTS_DIR)/clock_slew_liberty
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_SLEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SLEW_SDC)
source $::env(FLOW_SCRIPTS)/timing.tcl

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CLOCK_SLEW_LIST).spef
read_spef $::env(CLOCK_SLEW_LIST).spef
set_propagated_clock [all_clocks]

# Collect the clock pins of registers, latches, macros and clock gates
set pins [concat [all_registers -clock_pins] \
  [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"]]
if { [llength $pins] == 0 } {
  error "Clock slew: no clock pins found"
}

# Report each pin over the bar with its driver
set bar $::env(CLOCK_SLEW_BAR)
set channel [open $::env(CLOCK_SLEW_LIST) w]
set worst 0
set over 0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if { $slew eq "" } {
    continue
  }
  set worst [expr { max($worst, $slew) }]
  if { $slew <= $bar } {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if { [llength $driver] != 1 } {
    error "Clock slew: [get_full_name $pin] is not driven by one cell pin"
  }
  puts $channel [list [get_full_name $pin] [format %.1f $slew] [get_full_name [get_cells -of_objects $driver]]]
  incr over
}
close $channel
puts [format "Clock slew: %d clock pins, worst %.1f ps at the typical corner, %d over %s ps" \
  [llength $pins] $worst $over $bar]
