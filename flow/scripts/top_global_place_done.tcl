# After the top's global placement

# The partitions' hook
source $::env(FLOW_SCRIPTS)/global_place_done.tcl

# Release the AXI slave's region
# The region (flow/scripts/top_macros.tcl) steers global placement only. The
# detailed placer keeps the rows of a region for the cells of its group, so
# with the region in place the control and reset cells that global placement
# had left over the west banks found no row within reach (DPL-0036 on 168
# cells), and the clock tree's and repair's buffers could never stand in
# the channel.
set block [ord::get_db_block]
set group [$block findGroup axi_slave]
set region [$block findRegion axi_slave]
if { $group == "NULL" || $region == "NULL" } {
  error "Top placement: the AXI slave's region is missing"
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
puts "Top placement: released the AXI slave's region after global placement"
