# Engine top, implementation flow

set constraint_dir [file dirname [info script]]

# Clocks
source $constraint_dir/core_clk.sdc
source $constraint_dir/axi_clk.sdc

# Electrical and variation
source $constraint_dir/electrical.sdc
source $constraint_dir/derate.sdc

# Port budgets
# Leave scan_en and test_mode free here, so that the flow also repairs hold on the shift paths.
source /opt/signoff/sdc.tcl
set stream_clock core_clk
set axi_port_clock axi_clk
set test_clock core_clk
source $constraint_dir/mme_top_ports.sdc
source $constraint_dir/test_ports.sdc

# Shift paths
# Scan shift runs at 100 MHz and sign-off times it in shift mode. The flow
# repairs only the hold of shift paths, because their setup against the core
# and AXI clocks here would chase paths that never run at those clocks (a
# lockup latch on the AXI clock into the next register's scan input missed
# by 560 ps).
set shift_endpoints [concat \
  [get_pins -hierarchical */SI] \
  [get_pins -hierarchical scan_lockup_*/D] \
  [get_pins -quiet u_*/scan_in*] \
  [get_ports scan_out*]]
set_false_path -setup -to $shift_endpoints
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Hold across the AXI clock gate
# With both corners loaded in one session, the divided clock takes the slow
# corner's latency up to its gate at the fast corner too, which showed the
# AXI registers 420 ps late against the core registers that feed them. Such
# sessions leave hold between the two clocks to the flow's repair at one
# corner (flow/scripts/corner_repair.tcl), which reads these constraints with
# one corner loaded and times it as sign-off does.
if { [info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1 } {
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
  set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
}
