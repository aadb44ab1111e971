# Setup repair by threshold voltage on the routed database
# Runs in sessions of its own on the routed database, so that extraction
# leaves the flow's database untouched. In the slow session every endpoint
# whose setup slack is under SETUP_VT_MARGIN (ps) has the cells of its worst
# path swapped for their SLVT twins, slowest first, until it meets the
# margin. SETUP_VT_LIST receives one line per swap. The fast session reads
# the swapped database that the slow one wrote and stops if hold fails.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/ungated_liberty.tcl
source $::env(FLOW_SCRIPTS)/slvt_twin.tcl
set session $::env(SETUP_VT_SESSION)
set margin $::env(SETUP_VT_MARGIN)

# Read one corner
set ::env(CORNERS) $session
ungate_liberty_lists $::env(RESULTS_DIR)/setup_vt_liberty
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr { $session == "slow" ? $::env(SETUP_VT_ODB) : "$::env(SETUP_VT_LIST).odb" }]
set ::clock_tree_built 1
read_sdc $::env(SETUP_VT_SDC)
source $::env(FLOW_SCRIPTS)/timing.tcl

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SETUP_VT_LIST).$session.spef
read_spef $::env(SETUP_VT_LIST).$session.spef
set_propagated_clock [all_clocks]

# Check hold at the fast corner
if { $session == "fast" } {
  set hold [sta::worst_slack_cmd min]
  puts "Setup Vt: hold WNS [sta::format_time $hold 1] ps at the fast corner after the swaps"
  if { $hold < 0 } {
    error "Setup Vt: the swaps leave hold at [sta::format_time $hold 1] ps at the fast corner"
  }
  exit
}

# Worst slack to an endpoint
proc endpoint_slack { pin } {
  set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if { [llength $ends] == 0 } {
    return 1e9
  }
  return [[lindex $ends 0] slack]
}

# Whether a cell drives a clock net
# The path's pins begin at the clock's source, so the clock tree's buffers
# are on it too. They stay as the tree builder left them: on the
# read-sharing sequencer the query swapped a leaf buffer of the tree, which
# that revision's frozen clock tree refuses.
proc drives_clock { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Cells of a path with their delays, slowest first
# The path lists its pins from the endpoint back. Only combinational cells
# that have an SLVT twin take part.
proc path_cells { path_end } {
  set cells [list]
  set previous ""
  foreach pin [lreverse [[$path_end path] pins]] {
    set cell [get_cells -quiet -of_objects $pin]
    if { [llength $cell] == 0 || [llength [get_ports -quiet [get_full_name $pin]]] > 0 } {
      set previous ""
      continue
    }
    # Skip hierarchical pins, which belong to no placed cell
    if { [catch { sta::sta_to_db_inst $cell } inst] || $inst == "NULL" } {
      continue
    }
    if { $previous != "" && [get_property $pin direction] == "output" && $inst == [lindex $previous 0] } {
      set master [[$inst getMaster] getName]
      if { [regexp {_ASAP7_75t_(R|L)$} $master] && ![regexp {^(SDF|DFF|DLL|ICG)} $master]
           && ![drives_clock $inst] } {
        set delay [expr { [get_property $pin arrival_max_rise] - [lindex $previous 1] }]
        lappend cells [list $inst $delay]
      }
    }
    set previous [list $inst [get_property $pin arrival_max_rise]]
  }
  return [lsort -real -decreasing -index 1 $cells]
}

# Swap cells on the worst paths until they meet the margin
set channel [open $::env(SETUP_VT_LIST) w]
set swaps 0
set margin_time [expr { $margin * 1e-12 }]
set before [sta::worst_slack_cmd max]
# The endpoints are listed first and each one's worst path is found anew,
# because a swap leaves the path ends found before it stale: on the
# read-sharing sequencer, with several endpoints under the margin, reading
# the second one after the first one's swaps crashed the session.
set endpoints [list]
foreach path_end [find_timing_paths -path_delay max -slack_max [expr { $margin - 1e-3 }] -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [$path_end pin]
}
foreach endpoint $endpoints {
  set ends [find_timing_paths -path_delay max -to $endpoint -group_path_count 1]
  if { [llength $ends] == 0 } {
    continue
  }
  foreach item [path_cells [lindex $ends 0]] {
    if { [endpoint_slack $endpoint] >= $margin_time } {
      break
    }
    set inst [lindex $item 0]
    set master [$inst getMaster]
    if { [string match *_SL [$master getName]] } {
      continue
    }
    set twin [slvt_twin $inst]
    $inst swapMaster $twin
    puts $channel [list [$inst getName] [$twin getName]]
    incr swaps
  }
  puts [format "Setup Vt: %s at %.1f ps" [get_full_name $endpoint] [expr { [endpoint_slack $endpoint] * 1e12 }]]
}
close $channel
set after [sta::worst_slack_cmd max]
puts "Setup Vt: $swaps cells swapped; setup WNS [sta::format_time $before 1] ps before, [sta::format_time $after 1] ps after, margin $margin ps"
if { $after < 0 } {
  error "Setup Vt: setup stays at [sta::format_time $after 1] ps"
}
write_db $::env(SETUP_VT_LIST).odb
