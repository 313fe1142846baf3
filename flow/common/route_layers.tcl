# Routing layers and their global capacity

# M2 carries the cell pins and is derated a little less than the layers
# above, which clears the last over-full gcell edges beside the hold
# buffers that the router would otherwise leave at the adjusted capacity.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
