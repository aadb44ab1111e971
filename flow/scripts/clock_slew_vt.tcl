# Faster twins for clock drivers over the slew bar on the routed database
# A clock pin whose slew at the typical corner is over CLOCK_SLEW_BAR (ps)
# has its driver swapped for the SLVT cell of the same outline and pins, so
# the routing, the fill and every shape but the threshold-voltage layer stay
# as they are. The typical corner is judged in a session of its own
# (clock_slew_query.tcl), because extraction here would rewrite the wires
# that this stage writes out.
source $::env(FLOW_SCRIPTS)/slvt_twin.tcl
set block [ord::get_db_block]
set list_file $::env(RESULTS_DIR)/clock_slew_over.txt

# Find the pins over the bar
file delete -force $list_file
exec env CLOCK_SLEW_ODB=$::env(RESULTS_DIR)/6_1_fill.odb CLOCK_SLEW_SDC=$::env(RESULTS_DIR)/6_1_fill.sdc \
  CLOCK_SLEW_LIST=$list_file $::env(OPENROAD_EXE) -no_init -no_splash -exit \
  $::env(FLOW_SCRIPTS)/clock_slew_query.tcl >@ stdout 2>@ stderr
if { ![file exists $list_file] } {
  error "Clock slew: the query wrote no list"
}

# Swap each driver once
set channel [open $list_file r]
set swapped [dict create]
while { [gets $channel line] >= 0 } {
  lassign $line pin slew name
  if { [dict exists $swapped $name] } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "Clock slew: no instance $name"
  }
  set master [$inst getMaster]
  set twin [slvt_twin $inst]
  $inst swapMaster $twin
  dict set swapped $name 1
  puts "Clock slew: $pin at $slew ps; driver $name from [$master getName] to [$twin getName]"
}
close $channel
puts "Clock slew: [dict size $swapped] clock drivers swapped"
