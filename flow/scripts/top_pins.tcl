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

# Place clocks, resets, phase and AXI4-Lite on the west edge channel
set west [port_names {clk rst_n axi_rst_n axi_phase s_axi_*}]
set_io_pin_constraint -pin_names $west -region left:*

# Place streams, trace and test ports under the sequencer
# Only the south channel and the two channels beside the sequencer reach
# the south edge.
set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster mme_bank] getWidth]]
set sequencer_width [ord::dbu_to_microns [[[ord::get_db] findMaster mme_seq] getWidth]]
set south_left [expr { 11.664 + $bank_width }]
set south_right [expr { $south_left + 11.664 + $sequencer_width + 11.664 }]
set south [port_names {op_* rd_* trc_* scan_* test_mode}]
set_io_pin_constraint -pin_names $south -region bottom:$south_left-$south_right
