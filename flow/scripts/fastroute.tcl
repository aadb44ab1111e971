# Global routing layers
# Sourced at the floorplan, which stores the settings, and again before
# global routing, so that a run restarted after the floorplan takes them.
# Over the SRAMs only M5 and M6 are free, so the east-west wires of a bank
# cross the SRAM columns on M6 alone. The platform's flat 25% derating left
# about 600 overflowing edges there; M4 and M6, which carry no cell pins,
# are derated less.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.05
if { $::env(MAX_ROUTING_LAYER) == "M7" } {
  set_global_routing_layer_adjustment M7 0.10
}
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
