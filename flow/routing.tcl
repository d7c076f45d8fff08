# Routing layers

# Route signals on Metal2 to Metal5. Metal1 carries the cells' pins and rails,
# and the top metals carry only the supply grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep spare capacity on the crowded lower layers
# Metal3 keeps more than the usual share, since it carries the horizontal
# traffic along the SRAM channels.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
