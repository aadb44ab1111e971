# Sequencer partition, functional mode

set constraint_dir [file dirname [info script]]

# Clocks
source $constraint_dir/core_clk.sdc

# Hold the scan enable low
set_case_analysis 0 [get_ports scan_en]

# Hold test mode off, so that clock gates follow their enables and resets come from the synchronizers
set_case_analysis 0 [get_ports test_mode]

# Electrical and variation
source $constraint_dir/electrical.sdc
source $constraint_dir/derate.sdc

# Port budgets
source /opt/signoff/sdc.tcl
set port_clock core_clk
set test_clock core_clk
source $constraint_dir/test_ports.sdc
source $constraint_dir/mme_seq_ports.sdc
