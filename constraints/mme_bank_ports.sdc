# Bank partition port budgets

# Hops to the sequencer and the top
set outside [at_mean_arrival $port_clock]
set hop_inputs [get_ports -filter "direction == input" {rst_n in0_* in1_*}]
set hop_outputs [get_ports -filter "direction == output" ret*]
set_input_delay {*}$outside -max 778 $hop_inputs
set_input_delay {*}$outside -min 0 $hop_inputs
set_output_delay {*}$outside -max 778 $hop_outputs
set_output_delay {*}$outside -min 0 $hop_outputs
