# Top pin placement

# Collect port names by pattern
proc port_names { patterns } {
  set names [list]
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# Start from no constraints
# The file is read at the floorplan, before the partitions are placed, and
# again before pin placement, when they stand where top_macros.tcl put them.
clear_io_pin_constraints

# Place clocks, resets, phase and AXI4-Lite on the west edge channel
set west [port_names {clk rst_n axi_rst_n axi_phase s_axi_*}]
set_io_pin_constraint -pin_names $west -region left:*

# Place streams, trace and test ports under the sequencer
# Only the south channel and the two channels beside the sequencer reach
# the south edge. The region spans the gap between the placed banks that
# stand on that edge, less a clearance at each side. A port that touched a
# bank's side (scan_in[5], 48 nm from bank u_bank2) kept an M4 spacing
# marker through every route.
set clearance 1.0
set sequencer_x ""
set banks [list]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "mme_seq" } {
    set box [$inst getBBox]
    set sequencer_x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  } elseif { $master == "mme_bank" && [$inst isPlaced] && [[$inst getBBox] yMin] == 0 } {
    lappend banks $inst
  }
}
if { $sequencer_x == "" } {
  error "Top pins: no sequencer"
}
if { [llength $banks] == 0 } {
  puts "Top pins: the partitions are not placed yet, so the south ports wait for pin placement"
  return
}
set south_left 0.0
set south_right [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
foreach inst $banks {
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  if { $right <= $sequencer_x } {
    set south_left [expr { max($south_left, $right + $clearance) }]
  } elseif { $left >= $sequencer_x } {
    set south_right [expr { min($south_right, $left - $clearance) }]
  }
}
puts [format "Top pins: south ports from %.3f to %.3f um" $south_left $south_right]
set south [port_names {op_* rd_* trc_* scan_* test_mode}]
set_io_pin_constraint -pin_names $south -region bottom:$south_left-$south_right
