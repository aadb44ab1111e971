# Signal slew against the base flow's margin, at the slow corner
# Reads a routed database (SIGNAL_SLEW_ODB) with its constraints
# (SIGNAL_SLEW_SDC) and a sign-off extraction at SS (SIGNAL_SLEW_SPEF), and
# prints the worst slew over the signal pins off the clock tree and how many
# pass SIGNAL_SLEW_BAR ps and SIGNAL_SLEW_TARGET ps. It judges nothing:
# sign-off's own limit is 320 ps.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/ungated_liberty.tcl
set ::env(CORNERS) slow
ungate_liberty_lists $::env(SIGNAL_SLEW_LIBERTY)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SIGNAL_SLEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(SIGNAL_SLEW_SDC)
source $::env(FLOW_SCRIPTS)/timing.tcl
read_spef $::env(SIGNAL_SLEW_SPEF)
set_propagated_clock [all_clocks]

set bar $::env(SIGNAL_SLEW_BAR)
set target $::env(SIGNAL_SLEW_TARGET)
set worst 0.0
set worst_pin ""
set over_bar 0
set over_target 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  set net [get_nets -quiet -of_objects $pin]
  if { $net == "" } {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if { $db_net == "NULL" || [$db_net getSigType] in { CLOCK POWER GROUND } } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew eq "" } {
    continue
  }
  incr pins
  if { $slew > $worst } {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if { $slew > $bar } {
    incr over_bar
  }
  if { $slew > $target } {
    incr over_target
  }
}
if { $pins == 0 } {
  error "Signal slew: no signal pin has a slew"
}
puts [format "Signal slew: %d signal pins, worst %.1f ps at %s, %d over %s ps, %d over %s ps" \
  $pins $worst $worst_pin $over_bar $bar $over_target $target]
