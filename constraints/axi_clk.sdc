# AXI clock

# Find the gate cell inside the AXI clock gate wrapper
# The name is matched on the full path, which works in flat and hierarchical netlists alike.
set axi_gate [list]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  if { [string match *u_axi_gate* [get_full_name $gate]] } {
    lappend axi_gate $gate
  }
}
set axi_gate_output [get_pins -of_objects $axi_gate -filter "direction == output"]

# Define the divided clock on the gate output, not on a register, so that the tree builder accepts it
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk -edges {1 2 5} $axi_gate_output
set_clock_uncertainty -setup 33 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]
