# Stage figures for the run records
# Run through the flow: make -f $FLOW_HOME/Makefile ... RUN_SCRIPT=scripts/stage_report.tcl
# STAGE_ODB=3_place run. Prints the worst setup and hold slack over the
# corners, the setup TNS, and the area and utilization of the database.

source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname $::env(STAGE_ODB)]
load_design $stage.odb $stage.sdc
source $::env(LAYER_PARASITICS_FILE)

# Estimate wires from placement, or from global routes where they exist
if { [string match "5_*" $stage] || [string match "6_*" $stage] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Propagate clocks once the tree is built
if { ![string match "3_*" $stage] && ![string match "2_*" $stage] } {
  set_propagated_clock [all_clocks]
}

# Report the worst slack over both corners
puts "stage_report: $stage"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# Report area and utilization
report_design_area
