# Routing layers and global-route capacity, shared by placement and routing

set top_layer $::env(PNR_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
