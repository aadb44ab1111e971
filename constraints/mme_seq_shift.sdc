# Sequencer partition, scan shift mode

set constraint_dir [file dirname [info script]]

# Clocks
source $constraint_dir/scan_clk.sdc

# Hold the scan enable high, so that every register shifts
set_case_analysis 1 [get_ports scan_en]

# Hold test mode on, so that clock gates are open and resets are held off
set_case_analysis 1 [get_ports test_mode]

# Electrical and variation
source $constraint_dir/electrical.sdc
source $constraint_dir/derate.sdc

# Port budgets
# Functional ports keep their budgets on the shift clock.
source /opt/signoff/sdc.tcl
set port_clock scan_clk
set test_clock scan_clk
source $constraint_dir/test_ports.sdc
source $constraint_dir/mme_seq_ports.sdc
