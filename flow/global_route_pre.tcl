# LAYER ADJUSTMENTS
# Metal2 carries the SRAM pins and most cell pins, so it is reserved hardest. The placer never sees these
# figures, because they are set only here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
