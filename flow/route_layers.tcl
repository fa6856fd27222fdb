# -----------------------------------------------------------------------------
# route_layers.tcl: routing layers and their capacity for global routing
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] padding.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Share of the tracks held back on each layer
foreach {layer share} $::env(TDA_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
