# Global routing layers before global routing
source $::env(FLOW_SCRIPTS)/fastroute.tcl

# Derate the pin layers further where cells crowd their pin access
# This applies to global routing only, so the placer keeps the common
# settings. More wire then goes up to M4 to M6.
if { [info exists ::env(PIN_LAYER_ADJUSTMENT)] } {
  set_global_routing_layer_adjustment M2 $::env(PIN_LAYER_ADJUSTMENT)
  set_global_routing_layer_adjustment M3 $::env(PIN_LAYER_ADJUSTMENT)
}
