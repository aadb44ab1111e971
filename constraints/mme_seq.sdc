# Sequencer partition, implementation flow

set constraint_dir [file dirname [info script]]

# Clocks
source $constraint_dir/core_clk.sdc

# Electrical and variation
source $constraint_dir/electrical.sdc
source $constraint_dir/derate.sdc

# Port budgets
# Leave scan_en and test_mode free here, so that the flow also repairs hold on the shift paths.
source /opt/signoff/sdc.tcl
set port_clock core_clk
set test_clock core_clk
source $constraint_dir/test_ports.sdc
source $constraint_dir/mme_seq_ports.sdc
