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

# Time gated clocks against their master's port
# The timing model gives arcs only against clocks whose source is a port.
# A generated clock named in VIEW_GATED_CLOCKS (the top's axi_clk, on the
# output of its clock gate) would leave every port launched or captured on
# it without an arc, so it is removed here: its master then reaches those
# registers through the gate, and their ports get setup, hold and
# clock-to-output arcs against the master's port. Ports on the removed clock
# lose their budgets, which the model does not read. The cycle relation
# between the two clocks is the integrator's to apply (a multicycle, in
# the integration guide's section on the top's timing view).
foreach name [expr { [info exists ::env(VIEW_GATED_CLOCKS)] ? $::env(VIEW_GATED_CLOCKS) : {} }] {
  set clock [get_clocks -quiet $name]
  if { $clock == "" } {
    error "Views: VIEW_GATED_CLOCKS names $name, which the constraints do not define"
  }
  delete_generated_clock $clock
  puts "Views: $name removed, its registers are timed on its master's port"
}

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
