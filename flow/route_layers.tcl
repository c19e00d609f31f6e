# ROUTING RESOURCES
# Metal2 carries most pin access, so it is reserved more than the layers
# above. This is set here, not at the floorplan, so that placement keeps
# its own flat adjustment.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
