# ============================================================================
# route.tcl : me_tile routing layers and capacity
# ============================================================================

set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer

# The kit's stock reduction of a quarter on every layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
