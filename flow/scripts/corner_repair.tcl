# Repair at one corner between flow stages
# The flow's stages load the slow and fast corners together, where a divided
# clock takes the slow corner's latency up to its gate at the fast corner
# too. Those sessions leave hold between the core and AXI clocks out, and
# this step repairs it with one corner loaded, as sign-off times it. It runs
# on the tree's database (CORNER_STAGE = 4_cts) and on the global routes
# (5_1_grt), and rewrites the stage's database. A slow session against the
# flow's constraints repairs slew, capacitance, setup and hold, the others
# hold alone, against the constraints that CONSTRAINTS_FILE names (the flow's,
# or the shift mode's).
source $::env(SCRIPTS_DIR)/util.tcl
set step_start [clock seconds]
set stage $::env(CORNER_STAGE)
set step_corner $::env(CORNERS)
if { $step_corner != "slow" && $step_corner != "fast" } {
  error "Corner repair: one corner, slow or fast, not CORNERS = $step_corner"
}
if { $stage != "4_cts" && $stage != "5_1_grt" } {
  error "Corner repair: stage 4_cts or 5_1_grt, not $stage"
}
set routed [expr { $stage == "5_1_grt" }]
set step_mode $::env(CORNER_MODE)
if { $step_mode != "func" && $step_mode != "shift" } {
  error "Corner repair: mode func or shift, not $step_mode"
}
puts "Corner repair: $step_corner corner, $step_mode constraints, on $stage"

# Read the stage's database at one corner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]

# Estimate the wires
# After global routing the routes are made again, which the router does in
# under a minute at the top, and the step's changes are routed incrementally.
if { $routed } {
  source_step_tcl PRE GLOBAL_ROUTE
  global_route -congestion_report_file $::env(REPORTS_DIR)/corner_${step_corner}_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Report the corner's timing
proc report_step { label } {
  puts [format "Corner repair %s: setup WNS %s ps, %d endpoints; hold WNS %s ps, %d endpoints; %d slew, %d capacitance violations" \
    $label \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::endpoint_violation_count max] \
    [sta::format_time [sta::worst_slack_cmd min] 1] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_step "$step_corner $step_mode $stage before"

# Repair at this corner
# Hold repair takes the HB delay cells, which the platform bars.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]
if { $routed } {
  global_route -start_incremental
}
# Shift mode runs at 100 MHz, so its sessions repair hold alone.
if { $step_corner == "slow" && $step_mode == "func" } {
  repair_design_helper
  repair_timing_helper -setup
}
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
if { $routed } {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/corner_${step_corner}_incremental.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_step "$step_corner $step_mode $stage after"
report_check_types -max_slew -max_capacitance -violators

# Connect new cells and write the stage again
source $::env(FLOW_SCRIPTS)/connect_supplies.tcl
write_db $::env(RESULTS_DIR)/$stage.odb
puts [format "Corner repair: wrote %s in %.1f minutes" $stage [expr { ([clock seconds] - $step_start) / 60.0 }]]
