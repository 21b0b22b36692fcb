# Global routing settings of hussar_mgm

# Leave room on the crowded low layers, which also eases detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment TopMetal2 0.15

# Count every TopMetal1 track, which lie at the layer's true pitch
# Over the SRAMs and tiles it is the only vertical layer, and a gcell holds
# two or three of its tracks, so a reserve there rounds away a third of them.
set_global_routing_layer_adjustment TopMetal1 0.0

set_routing_layers -signal Metal2-TopMetal2
