# Global placement

# Set the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Place the cells
global_placement -timing_driven -routability_driven -density $place_density
