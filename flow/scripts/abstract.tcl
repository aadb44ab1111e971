# Partition views for one corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(VIEW_CORNER)
set stage $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the constraints without input drivers
# write_timing_model counts a driving cell into every arc, which would make
# the views' hold times look better than flat timing. The level's SDC and the
# files that it sources are read as they stand, with the command stubbed out.
set ::clock_tree_built [expr { [string index $stage 0] >= 4 }]
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell { args } { }
read_sdc $::env(CONSTRAINTS_FILE)
rename set_driving_cell ""
rename set_driving_cell_of_constraints set_driving_cell
source $::env(FLOW_SCRIPTS)/timing.tcl

# Annotate parasitics
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Write the timing view, and the LEF once
# Each corner's library gets a name of its own, so that the top can load
# both corners in one session.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "Views: wrote $::env(DESIGN_NAME)_$corner.lib from $stage"
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  puts "Views: wrote $::env(DESIGN_NAME).lef from $stage"
}
