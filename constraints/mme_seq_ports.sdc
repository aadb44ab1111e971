# Sequencer partition port budgets

# Hops to the top and the banks
set outside [at_mean_arrival $port_clock]
set hop_inputs [get_ports -filter "direction == input" {rst_n hold run ld_* ret_*}]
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
