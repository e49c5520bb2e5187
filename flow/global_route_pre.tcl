# LAYER ADJUSTMENTS
# Metal2 carries the SRAM pins and most cell pins, so it is reserved hardest. The placer never sees these
# figures, because they are set only here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
# Each pin channel is closed by the core edge at one end, so every net of its pair leaves through the other
# mouth. With 0.4 on Metal3 and 0.15 on Metal5 the mouth between SRAMs 6 and 7 lacked one horizontal track in
# five gcells (run global_route_3).
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

