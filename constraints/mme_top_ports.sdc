# Engine top port budgets

# Clock phase
set outside [at_mean_arrival $stream_clock]
set_input_delay {*}$outside -max 500 [get_ports axi_phase]
set_input_delay {*}$outside -min 0 [get_ports axi_phase]

# Processor-cluster streams and trace
set stream_inputs [get_ports -filter "direction == input" {op_* rd_*}]
set stream_outputs [get_ports -filter "direction == output" {op_* rd_* trc_*}]
set_input_delay {*}$outside -max 500 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 500 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# AXI4-Lite
set outside [at_mean_arrival $axi_port_clock]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max 1000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Resets
# Give the raw resets an arrival at a core clock edge, so that the paths bounded below count as constrained.
# The AXI reset is referred to the core clock too, because axi_clk's first edge lies one core period after
# time zero, which the path delay below would otherwise count against the reset.
set_input_delay -clock $stream_clock 0 [get_ports rst_n]
set_input_delay -clock $stream_clock 0 [get_ports axi_rst_n]

# Bound the raw core reset to one core cycle. It is asynchronous and reaches only the first stage of its synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]

# Drop the hold check of the raw core reset, because the synchronizer samples it at any time.
set_false_path -hold -from [get_ports rst_n]

# Bound the raw AXI reset to one core cycle. It is asynchronous and reaches only the first stage of its synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_ports axi_rst_n]

# Drop the hold check of the raw AXI reset, because the synchronizer samples it at any time.
set_false_path -hold -from [get_ports axi_rst_n]
