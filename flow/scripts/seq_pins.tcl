# Sequencer pin placement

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

# Find the bottom of the SRAM stack on the west edge
# Pins are constrained before the macros are placed, so the stack is
# measured from the SRAM masters.
set block [ord::get_db_block]
set stack 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set stack [expr { $stack + [ord::dbu_to_microns [[$inst getMaster] getHeight]] }]
  }
}
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set west_top [format %.2f [expr { $core_top - $stack - 2.0 }]]

# Place west lanes, load port and control below the SRAMs
set west [port_names {bc_w* ret_w* ld_* run busy hold clk rst_n}]
set_io_pin_constraint -pin_names $west -region left:0-$west_top

# Place east lanes opposite
set east [port_names {bc_e* ret_e*}]
set_io_pin_constraint -pin_names $east -region right:0-$west_top

# Place streams, trace and test ports on the south edge
set south [port_names {op_* rd_* trc_* scan_* test_mode}]
set_io_pin_constraint -pin_names $south -region bottom:*
