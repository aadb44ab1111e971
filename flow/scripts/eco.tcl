# Repair round on a routed database
source $::env(SCRIPTS_DIR)/util.tcl
set round_start [clock seconds]

# Settings of the round, with their defaults
proc eco_setting { name default } {
  if { [env_var_exists_and_non_empty $name] } {
    return $::env($name)
  }
  return $default
}
set source_variant [eco_setting ECO_FROM base]
set source_stage [eco_setting ECO_SOURCE 6_final]
set result_stage [eco_setting ECO_RESULT 6_1_fill]
set hold_margin [eco_setting ECO_HOLD_MARGIN 10]

# Check the corner and the variants
# A round loads one corner's Liberty. With both corners in one session, a
# divided clock takes the slow corner's latency up to its gate at the fast
# corner too, and hold repair chases misses that sign-off does not see.
set round_corner $::env(CORNERS)
if { $round_corner != "fast" && $round_corner != "slow" } {
  error "ECO: a round loads one corner, fast or slow, not CORNERS = $round_corner"
}
set source_dir [file join [file dirname $::env(RESULTS_DIR)] $source_variant]
set source_odb $source_dir/$source_stage.odb
set result_odb $::env(RESULTS_DIR)/$result_stage.odb
if { $::env(FLOW_VARIANT) == "base" || [file normalize $source_odb] == [file normalize $result_odb] } {
  error "ECO: the round writes a variant of its own, not $::env(FLOW_VARIANT)/$result_stage"
}
if { ![file exists $source_odb] } {
  error "ECO: no source database $source_odb"
}

# Find the nets that earlier rounds left to route
# A round that does not route writes the nets that it and the rounds before
# it touched beside its database, and the next round starts from that list.
# Only a routed source (a final stage, or one that a routing round wrote
# with its list of rerouted nets) may come without one.
set carried_file $source_dir/${source_stage}_touched_nets.txt
set touched_file $::env(RESULTS_DIR)/${result_stage}_touched_nets.txt
set carried [list]
if { [file exists $carried_file] } {
  set stream [open $carried_file]
  set carried [split [string trim [read $stream]] "\n"]
  close $stream
} elseif { $source_stage ni { 6_final 6_1_fill } && ![file exists $source_dir/${source_stage}_rerouted_nets.txt] } {
  error "ECO: $source_variant/$source_stage is no routed stage and has no list of touched nets ($carried_file)"
}
puts "ECO: $round_corner corner, $source_variant/$source_stage to $::env(FLOW_VARIANT)/$result_stage"

# Time gated clocks as sign-off does
# At the top the shift round otherwise saw +5.7 ps of hold where sign-off
# found -14.1 ps on 51 AXI registers behind the AXI clock gate (variant
# eco4), and it chose another register as the port budgets' reference.
source $::env(FLOW_SCRIPTS)/ungated_liberty.tcl
ungate_liberty_lists $::env(RESULTS_DIR)/eco_liberty

# Read the database at one corner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_odb
remove_fillers

# Set the wire parasitics and derates
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Route globally and annotate the source's parasitics
# The global router routes only nets without wires, here the nets that
# earlier rounds made. The resizer updates the global routes of the nets
# that it changes. With the router's incremental mode already open around
# repair, it stopped on those updates (RSZ-0074, GRT-0703), so the
# incremental mode is opened only around legalization below. The placement
# estimate gives repair a source for the nets that it changes. Sign-off's
# extraction of this corner is read where ECO_SPEF gives it.
set spef [eco_setting ECO_SPEF $source_dir/$source_stage.spef]
if { ![file exists $spef] } {
  error "ECO: no parasitics $spef"
}
source_step_tcl PRE GLOBAL_ROUTE
global_route -congestion_report_file $::env(REPORTS_DIR)/${result_stage}_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -placement
read_spef -corner $round_corner $spef

# Read the level's constraints against the built tree
# The constraints are read once the parasitics are in, because a port's
# budget counts from a register clock pin that is chosen by its arrival when
# they are read. Read before the parasitics, the routed bank's hold at FF
# came out 5.3 ps, and read after them 9.1 ps, as in its sign-off. Hold
# exceptions from one clock to another are left out. The flow sets them
# where both corners share a session (the top's AXI clock gate), and with one
# corner loaded those paths are timed as sign-off times them.
proc read_constraints { } {
  set ::clock_tree_built 1
  rename set_false_path set_false_path_of_constraints
  proc set_false_path { args } {
    set clocks_only [expr { [lsearch -exact $args -hold] >= 0 && [lsearch -exact $args -setup] < 0 }]
    set names [list]
    foreach key {-from -to} {
      set index [lsearch -exact $args $key]
      if { $index < 0 } {
        set clocks_only 0
        continue
      }
      foreach object [lindex $args [expr { $index + 1 }]] {
        if { [catch { sta::object_type $object } type] || $type != "Clock" } {
          set clocks_only 0
        } else {
          lappend names [get_name $object]
        }
      }
    }
    if { $clocks_only } {
      puts "ECO: times hold between [join $names { and }], which the constraints leave out"
      return
    }
    set command [linsert $args 0 set_false_path_of_constraints]
    uplevel 1 $command
  }
  read_sdc $::env(CONSTRAINTS_FILE)
  rename set_false_path ""
  rename set_false_path_of_constraints set_false_path
  set_propagated_clock [all_clocks]
}
read_constraints

# Report the corner's timing
proc report_round { label } {
  puts [format "ECO %s: setup WNS %s ps, TNS %s ps, %d endpoints; hold WNS %s ps, TNS %s ps, %d endpoints; %d slew, %d capacitance violations" \
    $label \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::endpoint_violation_count max] \
    [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1] \
    [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_round "$round_corner before"

# Record each net's pins and each cell's place
# A pin is recorded by its cell's place, orientation and outline and by the
# pin's own shapes, not by the cell's name. A resize to a cell with the same
# outline and pin shapes then leaves the net's wires valid.
set block [ord::get_db_block]
set ::pin_shapes [dict create]
proc pin_shapes { master } {
  set name [$master getName]
  if { ![dict exists $::pin_shapes $name] } {
    set pins [dict create]
    foreach mterm [$master getMTerms] {
      set shapes [list]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          set layer_name [expr { $layer == "NULL" ? "via" : [$layer getName] }]
          lappend shapes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set pins [$mterm getName] [list [$master getWidth] [$master getHeight] [lsort $shapes]]
    }
    dict set ::pin_shapes $name $pins
  }
  return [dict get $::pin_shapes $name]
}
proc net_pins { net } {
  set pins [list]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set mterm [[$iterm getMTerm] getName]
    lappend pins [list [$inst getName]/$mterm [dict get [pin_shapes [$inst getMaster]] $mterm] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    set shapes [list]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$bterm getName] [lsort $shapes]]
  }
  return [lsort $pins]
}
proc routed_nets { block } {
  set nets [list]
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
      lappend nets $net
    }
  }
  return $nets
}
set pins_before [dict create]
foreach net [routed_nets $block] {
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair at this corner
# At the fast corner hold repair may use the HB delay cells, which the
# platform bars. At the slow corner repair removes no buffer and keeps the
# HB cells as they are, so that the hold buffers stay. On a trial of the
# bank, buffer removal there took out 103 hold buffers, and setup repair
# turned 56 HB cells into SLVT BUFx4 cells, which lowered hold at FF from
# +10.6 ps to +6.0 ps.
set_dont_use $::env(DONT_USE_CELLS)

# Delay named registers' clocks where the round asks for it
# ECO_CLOCK_DELAYS lists pairs of an instance pattern and a count of BUFx2
# to put ahead of each matching register's clock pin, for a port register
# whose clock branch arrives too early for the port-register skew limit.
# The slow round, which comes first, makes the change; the fast rounds then
# repair the hold that it costs.
set clock_delays [expr { $round_corner == "slow" ? [eco_setting ECO_CLOCK_DELAYS ""] : "" }]
set clock_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_delay_index 0
foreach { pattern count } $clock_delays {
  set matched 0
  foreach inst [$block getInsts] {
    if { ![string match $pattern [$inst getName]] } {
      continue
    }
    set pin [$inst findITerm CLK]
    if { $pin == "NULL" } {
      continue
    }
    # A source that an earlier ECO delayed keeps its buffers
    set clock_driver [[$pin getNet] getFirstOutput]
    if { $clock_driver != "NULL" && [string match eco_clock_delay_* [[$clock_driver getInst] getName]] } {
      puts "ECO: [$inst getName] is clocked through earlier delay buffers already"
      incr matched
      continue
    }
    lassign [$inst getLocation] x y
    for { set stage 0 } { $stage < $count } { incr stage } {
      set buffer [odb::dbInst_create $block $clock_delay_master "eco_clock_delay_$clock_delay_index"]
      set net [odb::dbNet_create $block "eco_clock_delay_net_$clock_delay_index"]
      $net setSigType CLOCK
      set upstream [$pin getNet]
      $pin disconnect
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $net
      $pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr clock_delay_index
    }
    puts "ECO: [$inst getName] clocked through $count more buffers"
    incr matched
  }
  if { $matched == 0 } {
    error "ECO: no register matches $pattern"
  }
}
if { $clock_delay_index > 0 } {
  estimate_parasitics -placement
  read_spef -corner $round_corner $spef
  read_constraints
  report_round "$round_corner with clock delays"
}

if { $round_corner == "fast" } {
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $hold_margin -verbose
} else {
  set hold_cells [get_cells -quiet -hierarchical -filter "ref_name =~ HB*" *]
  if { [llength $hold_cells] > 0 } {
    set_dont_touch $hold_cells
  }
  repair_design_helper
  repair_timing_helper -setup -skip_buffer_removal
  if { [llength $hold_cells] > 0 } {
    unset_dont_touch $hold_cells
  }
}

# Recover area by setup slack where the round asks for it
# ECO_AREA_UTILIZATION gives the level's utilization to come back to,
# ECO_AREA_SLACK the setup slack in ps that each sized cell's paths keep,
# and ECO_AREA_MAX_SLEW the slew in ps that no pin may pass after a sizing
# (flow/scripts/eco_area.tcl). ECO_AREA_SLEW_TARGET, ECO_AREA_MAX_FANOUT and
# ECO_AREA_MAX_NET (um) turn on its margin mode. Only a slow round sizes for
# area.
if { $round_corner == "slow" && [eco_setting ECO_AREA_UTILIZATION ""] != "" } {
  source $::env(FLOW_SCRIPTS)/eco_area.tcl
  set area_sized [eco_recover_area $::env(ECO_AREA_UTILIZATION) [eco_setting ECO_AREA_SLACK 60] \
    [eco_setting ECO_AREA_MAX_SLEW 300] $::env(REPORTS_DIR)/${result_stage}_area.txt \
    [eco_setting ECO_AREA_SLEW_TARGET ""] [eco_setting ECO_AREA_MAX_FANOUT ""] [eco_setting ECO_AREA_MAX_NET ""]]
  report_round "$round_corner after area recovery"
  # A sized cell is narrower and fits where it stands, so legalization
  # holds it in place with the unchanged cells; left free, one moved a
  # site in run u1 and broke the frozen placement.
  # Cells that this round's repair added are legalized as new cells.
  foreach name $area_sized {
    set inst [$block findInst $name]
    if { [dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] == [$inst getLocation] } {
      dict set cells_before $name [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
}

# Keep ports clear of the blocks' sides where the level asks for it
# Their nets count as touched, so the last round's route wires them anew.
if { [eco_setting ECO_PORT_CLEARANCE ""] != "" } {
  source $::env(FLOW_SCRIPTS)/eco_ports.tcl
  move_ports_clear $::env(ECO_PORT_CLEARANCE)
}

# Legalize only new and resized cells
# Where they find no room, the round legalizes again with every cell free to
# move.
set locked [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [$inst getPlacementStatus] == "PLACED"
       && [dict get $cells_before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $locked] cells held in place"
if { [env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] } {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
global_route -start_incremental
set held_failed [catch { detailed_placement }]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if { $held_failed } {
  puts "ECO: no room for the new cells among held cells, legalizing with every cell free"
  detailed_placement
}
check_placement -verbose

# Count the cells that legalization moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] != [$inst getLocation] } {
    incr moved
  }
}
puts "ECO: $moved cells of the source moved by legalization"

# Find the nets whose pins changed or moved
# Nets that repair removed drop out of the list.
set touched [dict create]
foreach name $carried {
  if { [$block findNet $name] != "NULL" } {
    dict set touched $name 1
  }
}
set carried_count [dict size $touched]
set round_count 0
foreach net [routed_nets $block] {
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != [net_pins $net] } {
    incr round_count
    dict set touched $name 1
  }
}
puts "ECO: $round_count nets touched in this round, [dict size $touched] to route with $carried_count left by earlier rounds"

# Leave routing to a later round where asked
# Rounds at both corners and in both modes can then share one detailed
# route, the longest step of a round: the database is written legalized,
# with the source's wires on every net, and the next round reads it with
# the list of nets whose wires no longer fit their pins.
if { [eco_setting ECO_SKIP_ROUTE 0] } {
  global_route -end_incremental
  report_round "$round_corner after, not routed"
  set stream [open $touched_file w]
  puts -nonewline $stream [join [lsort [dict keys $touched]] "\n"]
  close $stream
  write_db $result_odb
  set source_sdc $source_dir/$source_stage.sdc
  if { ![file exists $source_sdc] && $source_stage == "6_final" } {
    set source_sdc $source_dir/6_1_fill.sdc
  }
  file copy -force $source_sdc $::env(RESULTS_DIR)/$result_stage.sdc
  puts "ECO: $round_corner round written unrouted as $result_stage in [expr { [clock seconds] - $round_start }] s"
  exit
}

# Free the nets named in ECO_FREE_NETS up front
# A net whose pin the router once found without an access point (DRT-1231)
# can be named here, so that its wires are destroyed and routed anew with
# the touched nets, and the route does not stop on it a pass into its run.
foreach name [eco_setting ECO_FREE_NETS ""] {
  if { [$block findNet $name] == "NULL" } {
    error "ECO: ECO_FREE_NETS names net $name, which the database does not have"
  }
  dict set touched $name 1
  puts "ECO: net $name freed up front (ECO_FREE_NETS)"
}

# Destroy the wires of the touched nets only
# The detailed router keeps every other net's wires, and routes the nets
# without wires along the guides that the global route gave them.
proc terminal_count { net } {
  return [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
}
set rerouted [dict create]
set new_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wired [expr { [$net getWire] != "NULL" }]
  if { $wired } {
    odb::dbWire_destroy [$net getWire]
  }
  if { [terminal_count $net] >= 2 } {
    dict set rerouted $name 1
    if { !$wired } {
      incr new_nets
    }
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${result_stage}_congestion_incremental.rpt
set signal_nets 0
foreach net [routed_nets $block] {
  if { [terminal_count $net] >= 2 } {
    incr signal_nets
  }
}
puts "ECO: [dict size $rerouted] touched nets to route ($new_nets new) of $signal_nets signal nets"

# Route the nets without wires globally
# The incremental mode gives no guides to nets made before it opened: at
# the top, 19 nets of hold buffers ahead of output buffers were left
# unrouted by the detailed router. The global router takes only the nets
# without wires, so this route covers exactly the touched nets.
global_route -congestion_report_file $::env(REPORTS_DIR)/${result_stage}_congestion_final.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set unguided 0
foreach name [dict keys $rerouted] {
  if { [llength [[$block findNet $name] getGuides]] == 0 } {
    incr unguided
    puts "ECO: touched net $name has no guides"
  }
}
if { $unguided > 0 } {
  error "ECO: $unguided touched nets have no guides"
}

set ::freed_nets [dict create]

# Route with the flow's settings
set route_args [list -output_drc $::env(REPORTS_DIR)/${result_stage}_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Free the nets of pins that lose their access, and route again
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the round did not touch, ten minutes into a route. That net's wires
# are destroyed too, and the route starts again.
proc route_freeing_pins { route_args } {
  set block [ord::get_db_block]
  for { set attempt 1 } { $attempt <= 5 } { incr attempt } {
    set ::route_log ""
    if { ![catch { tee -variable ::route_log [list detailed_route {*}$route_args] } message] } {
      return
    }
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $::route_log]
    if { [llength $pins] == 0 } {
      error $message
    }
    set freed 0
    foreach { line pin } $pins {
      if { [string match PIN/* $pin] } {
        set term [$block findBTerm [string range $pin 4 end]]
      } else {
        set term [$block findITerm $pin]
      }
      if { $term == "NULL" || [$term getNet] == "NULL" } {
        error "ECO: the router names pin $pin, which has no net"
      }
      set net [$term getNet]
      if { [$net getWire] == "NULL" } {
        error "ECO: pin $pin of net [$net getName], which has no wires, has no access point"
      }
      odb::dbWire_destroy [$net getWire]
      dict set ::freed_nets [$net getName] 1
      incr freed
      puts "ECO: pin $pin has no access point, wires of net [$net getName] destroyed"
    }
    puts "ECO: detailed route $attempt stopped on DRT-1231, $freed more nets to route"
  }
  error "ECO: detailed route stopped on DRT-1231 five times"
}

# Lift the non-default rules of the nets kept as they are
# With ECO_LIFT_NDR, every net that keeps its wires and has a non-default
# rule (the clock tree's root nets, at double spacing) loses it for the
# detailed route and gets it back after. Read back from the database, their
# wires' vias on cell pins beside the rails count against the rule's
# double spacing, where the base route had routed them clean: on the
# sequencer, 231 of 573 markers after the ECO route's second pass were of
# that kind, on nets that the ECO did not touch. With the rules lifted, the
# router's first pass there took 8 minutes on eight threads instead of 27,
# and the route ended clean after four passes in 16 minutes.
set lifted [list]
if { [eco_setting ECO_LIFT_NDR 0] } {
  foreach net [routed_nets $block] {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" && ![dict exists $rerouted [$net getName]] } {
      lappend lifted [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  puts "ECO: non-default rules lifted from [llength $lifted] nets that keep their wires"
}

# Route the touched nets in detail
set route_start [clock seconds]
if { [dict size $rerouted] > 0 } {
  route_freeing_pins $route_args
  set markers [drt::detailed_route_num_drvs]
}

# Route again the nets of the markers that the route left
# The router keeps the wires of every net that the round did not touch, so a
# marker between a kept wire and a new one can stay through every pass:
# with 1,333 nets routed again after the read-sharing sequencer's area
# recovery, 304 markers stayed for 60 passes. ECO_MARKER_ROUNDS rounds free
# every signal net that a marker names, outside the clock tree, and route
# again; a round of that kind by hand took those 304 markers to none.
proc marker_nets { report } {
  set block [ord::get_db_block]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set nets [dict create]
  foreach { token name } [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] in { POWER GROUND CLOCK } || [$net getWire] == "NULL" } {
      continue
    }
    dict set nets $name $net
  }
  return $nets
}
if { [dict size $rerouted] > 0 } {
  set marker_rounds [eco_setting ECO_MARKER_ROUNDS 0]
  for { set marker_round 1 } { $marker_round <= $marker_rounds && $markers > 0 } { incr marker_round } {
    set nets [marker_nets $::env(REPORTS_DIR)/${result_stage}_drc.rpt]
    if { [dict size $nets] == 0 } {
      puts "ECO: $markers markers name no signal net outside the clock tree"
      break
    }
    dict for { name net } $nets {
      odb::dbWire_destroy [$net getWire]
      dict set ::freed_nets $name 1
    }
    puts "ECO: marker round $marker_round frees [dict size $nets] nets of $markers markers"
    route_freeing_pins $route_args
    set markers [drt::detailed_route_num_drvs]
  }
}

# Repair antennas on the new wires
if { [dict size $rerouted] > 0 && !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set antenna_rounds 0
  while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    route_freeing_pins $route_args
    set markers [drt::detailed_route_num_drvs]
    incr antenna_rounds
  }
}
foreach pair $lifted {
  lassign $pair net rule
  $net setNonDefaultRule $rule
}
if { [llength $lifted] > 0 } {
  puts "ECO: non-default rules put back on [llength $lifted] nets"
}
set route_minutes [expr { ([clock seconds] - $route_start) / 60.0 }]
foreach name [dict keys $::freed_nets] {
  dict set rerouted $name 1
}
puts [format "ECO: %d nets freed for pin access (DRT-1231) or in markers, detailed route %.1f minutes" \
  [dict size $::freed_nets] $route_minutes]
puts "ECO: nets_rerouted [dict size $rerouted] of $signal_nets"
set stream [open $::env(RESULTS_DIR)/${result_stage}_rerouted_nets.txt w]
puts -nonewline $stream [join [lsort [dict keys $rerouted]] "\n"]
close $stream
if { ![design_is_routed] } {
  # Name the nets left without wires, and keep the database for a look
  set unrouted 0
  foreach net [routed_nets $block] {
    if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr unrouted
      if { $unrouted <= 20 } {
        puts "ECO: unrouted net [$net getName] ([llength [$net getITerms]] cell pins, [llength [$net getBTerms]] ports)"
      }
    }
  }
  write_db $::env(RESULTS_DIR)/${result_stage}_unrouted.odb
  error "ECO: the design has $unrouted unrouted nets; the database is in ${result_stage}_unrouted.odb"
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(FLOW_SCRIPTS)/connect_supplies.tcl

# Write the result with the source's constraints, ahead of extraction
# Extraction rewrites the wires in memory and drops the router's patches
# (the RECT shapes that meet minimum area): on the routed top, a database
# written after extract_parasitics had none of the 4,005 patches and 2,407
# minimum-area errors on M2 at sign-off. The flow's final report reads
# 6_1_fill.sdc, and only make's finish rule copies it to 6_final.sdc.
write_db $result_odb
set source_sdc $source_dir/$source_stage.sdc
if { ![file exists $source_sdc] && $source_stage == "6_final" } {
  set source_sdc $source_dir/6_1_fill.sdc
}
file copy -force $source_sdc $::env(RESULTS_DIR)/$result_stage.sdc

# Extract the new wiring and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$result_stage.spef
read_spef -corner $round_corner $::env(RESULTS_DIR)/$result_stage.spef
read_constraints
report_round "$round_corner after"
if { [dict size $rerouted] > 0 } {
  puts "ECO $round_corner after: $markers router markers"
} else {
  puts "ECO $round_corner after: no net touched, so the source's routing stands"
}
report_worst_slack -max
report_worst_slack -min
report_tns

puts [format "ECO: wrote %s in %.1f minutes" $result_odb [expr { ([clock seconds] - $round_start) / 60.0 }]]
