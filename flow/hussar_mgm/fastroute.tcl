# Global routing settings of hussar_mgm

# Leave room on the crowded low layers, which also eases detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal2 0.15

set_routing_layers -signal Metal2-TopMetal2
