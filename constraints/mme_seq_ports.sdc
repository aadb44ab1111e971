# Sequencer partition port budgets

# Hops to the top and the banks
set outside [at_mean_arrival $port_clock]
set hop_inputs [get_ports -filter "direction == input" {hold run ld_* ret_*}]
set hop_outputs [get_ports -filter "direction == output" {busy ld_* bc_*}]
set_input_delay {*}$outside -max 778 $hop_inputs
set_input_delay {*}$outside -min 0 $hop_inputs
set_output_delay {*}$outside -max 778 $hop_outputs
set_output_delay {*}$outside -min 0 $hop_outputs

# Processor-cluster streams and trace
# These ports pass straight to the top ports. Of the 578 ps left after the 500 ps outside the engine, 40 ps
# are kept for the top's port buffer and the south channel, so 538 ps remain inside. rd_ready uses them
# unregistered, to pop the output buffer.
set stream_inputs [get_ports -filter "direction == input" {op_* rd_*}]
set stream_outputs [get_ports -filter "direction == output" {op_* rd_* trc_*}]
set_input_delay {*}$outside -max 540 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 540 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Core reset from the top's reset register
# The top's register and its buffered hop across the channels take about
# 250 ps at FF, and the top's own hold check holds them to 100 ps.
set_input_delay {*}$outside -max 778 [get_ports rst_n]
set_input_delay {*}$outside -min 100 [get_ports rst_n]

# Unregistered read ready and scan inputs
# Across the hierarchy these ports are timed from the mean clock arrival over
# every port register of the engine, which the sequencer's own registers
# follow by up to 15 ps at SS. Flat timing of run r20 missed hold by 13.0 ps
# on rd_ready and by 10.2 ps on scan_in[2], so the sequencer holds them 20 ps
# longer than its own budget asks. This overrides test_ports.sdc.
set_input_delay {*}$outside -min -20 [get_ports {rd_ready scan_in*}]
