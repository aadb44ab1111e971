# Faster twins for drivers over the slew limit, on a routed database
# A round of the ECO stage that changes no wire: every pin over its slew
# limit at the slow corner, with the parasitics that ECO_SPEF gives (sign-off's
# extraction of the source variant), has its driver swapped for the SLVT cell
# of the same outline and pins. A route from scratch moves long nets' coupling
# (at the top, one AXI net read 30.7 fF after the ECO's route against 19.7 fF
# before it), so the last route can leave a pin over the limit that no round
# saw; this round mends it without another route. It stops where a driver has
# no such twin or a pin stays over the limit.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/ungated_liberty.tcl
source $::env(FLOW_SCRIPTS)/slvt_twin.tcl
set round_start [clock seconds]

set source_variant $::env(ECO_FROM)
set source_dir [file join [file dirname $::env(RESULTS_DIR)] $source_variant]
set source_odb $source_dir/6_final.odb
set result_odb $::env(RESULTS_DIR)/6_1_fill.odb
if { $::env(CORNERS) != "slow" } {
  error "ECO Vt: the round loads the slow corner only, not CORNERS = $::env(CORNERS)"
}
if { $::env(FLOW_VARIANT) == "base" || $::env(FLOW_VARIANT) == $source_variant } {
  error "ECO Vt: the round writes a variant of its own, not $::env(FLOW_VARIANT)"
}

# Read the routed database and its parasitics at the slow corner
ungate_liberty_lists $::env(RESULTS_DIR)/eco_liberty
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_odb
read_spef -corner slow $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]

# Pins over their slew limit, from the slew report
proc slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins [list]
  foreach line [split $text "\n"] {
    if { ![string match "*VIOLATED*" $line] } {
      continue
    }
    if { ![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack] } {
      error "ECO Vt: unparsed line in the slew report: $line"
    }
    lappend pins [list $pin $limit $slew]
  }
  return $pins
}

# Swap each violating pin's driver
set swapped [dict create]
set before [slew_violators]
foreach violation $before {
  lassign $violation name limit slew
  set pin [get_pins $name]
  if { [get_property $pin direction] == "output" } {
    set driver $pin
  } else {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      error "ECO Vt: $name is not driven by one cell pin"
    }
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if { [dict exists $swapped [$inst getName]] } {
    continue
  }
  set master [$inst getMaster]
  set twin [slvt_twin $inst]
  $inst swapMaster $twin
  dict set swapped [$inst getName] 1
  puts "ECO Vt: $name at $slew against $limit; driver [$inst getName] from [$master getName] to [$twin getName], now [format %.1f [get_property $pin slew_max]]"
}
set after [slew_violators]
if { [llength $after] > 0 } {
  error "ECO Vt: [llength $after] pins stay over their slew limit: [lrange $after 0 4]"
}
puts "ECO Vt: [llength $before] pins over the slew limit, [dict size $swapped] drivers swapped, none left"

# Write the result with the source's constraints
# The routing is the source's, written before any extraction.
write_db $result_odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts [format "ECO Vt: wrote %s in %.1f minutes" $result_odb [expr { ([clock seconds] - $round_start) / 60.0 }]]
