# Bank partition port budgets

# Hops to the sequencer and the top
set outside [at_mean_arrival $port_clock]
set hop_inputs [get_ports -filter "direction == input" {in0_* in1_*}]
set hop_outputs [get_ports -filter "direction == output" ret*]
set_input_delay {*}$outside -max 778 $hop_inputs
set_input_delay {*}$outside -min 0 $hop_inputs
set_output_delay {*}$outside -max 778 $hop_outputs
set_output_delay {*}$outside -min 0 $hop_outputs

# Core reset from the top's reset register
# The top's register and its buffered hop across the channels take about
# 250 ps at FF, and the top's own hold check holds them to 100 ps. With a
# minimum of 0 the bank padded its reset input with a hold buffer, which took
# 284 ps behind the top's slow edge and cost the reset 16 ps of setup across
# the hierarchy. With 50 ps it still took a 46 ps buffer for SS, where its
# register is clocked 23 ps after the port budget's reference register.
set_input_delay {*}$outside -max 778 [get_ports rst_n]
set_input_delay {*}$outside -min 100 [get_ports rst_n]
